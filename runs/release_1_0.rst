Release 1.0 run
===============

After the closure run, ``signoff run signoff/LEVEL.toml --release`` ran at
each level on the build folder of the clean-checkout ``make signoff`` of
0b6f8e3, each with its own output folder, the partition first. The release
bars add the record check, which compares the main figures with
``runs/signoff.csv`` as that run recorded it. Nothing was rebuilt between the
runs, and the only commit in between (c03e5b6) changes the order of an own
check group in the Makefile.

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rcu_channel: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS elnath_rcu: 32 passed; not applicable: frozen, rebuilt

The partition's run took 25 minutes and the top's 32 minutes, with 4 jobs
each. Both levels are released. The own row that stays in
``signoff/pending`` (top mutant 96, equivalent while a channel runs) did not
stop the release.

The inputs that the top's run lists include the top's final DEF (SHA-256
69f8dda0...) and GDS (15547e17...) and the partition's GDS (446ec4b4...)
and abstract (201c398a...). The integration notes give their figures.
