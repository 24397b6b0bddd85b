Kit density deck on Release 1.0
===============================

The block's DRC runs without the density rules, and until now only the
project's density script had measured the released layout against them. We
ran the kit's own density deck on the GDS of both levels as released, from the
build folder of the clean-checkout ``make signoff`` of 0b6f8e3:

.. list-table::
   :header-rows: 1

   * - Level
     - GDS
     - SHA-256
   * - ``rcu_channel``
     - ``build/rcu_channel/final.gds``
     - 446ec4b46b57122269ad08c82d02c97676fbff2ac0a40c75c61c6de8c3577a45
   * - ``elnath_rcu``
     - ``build/elnath_rcu/final.gds``
     - 15547e17eaff4c3dae72497e072fdcd3370a65bc11a2b07e2f99bbad95b97824

These are the hashes that the release run lists. The top's GDS contains the
partition, so its figures are those of the whole block.

``make density-deck`` runs the kit's DRC runner in density-only mode on each
level with 4 threads, and the runner reads the kit's rule values as it does
for any run. The target keeps the deck's report database and log and writes a
short summary per level (``LEVEL.summary``) with each rule that the deck ran,
the density or worst window that the report gives, and its marker count.
Violated rules do not fail the target. It fails when the deck does not run to
its end, when its log or report is missing or cannot be read, when the
runner's status or its list of violated rules disagrees with the report, or
when the GDS changes during the run. The two levels ran side by side on
commit ace1844 with the target added, REL being the release build folder and
``DENSITY_DECK_BUILD`` a scratch folder::

    make -j2 density-deck DENSITY_DECK_BUILD=... \
      DENSITY_GDS_rcu_channel=REL/rcu_channel/final.gds \
      DENSITY_GDS_elnath_rcu=REL/elnath_rcu/final.gds

The partition took 395 s and the top 1,744 s (29 minutes of wall time for
both). Most of the top's time goes into the minimum-window rules of Metal1
and Metal2 (8 and 9.5 minutes). The summaries end with::

    DENSITY DECK: 37 rules run, 24 met, 13 violated      (rcu_channel)
    DENSITY DECK: 37 rules run, 25 met, 12 violated      (elnath_rcu)

Results by rule
---------------

Global rules give the layer's density over the layout's extent, since the
block has no prBoundary or edge seal. Window rules give the lowest 800 x 800 um
window and the number of windows that the deck marked. The partition has 6
windows and the top 36.

.. list-table::
   :header-rows: 1

   * - Rule
     - Limit
     - ``rcu_channel``
     - ``elnath_rcu``
   * - AFil.g, Activ
     - at least 35%
     - 33.92%, below
     - 31.62%, below
   * - AFil.g2, Activ window
     - at least 25%
     - met
     - met
   * - GFil.g, GatPoly
     - at least 15%
     - 24.22%, met
     - 24.79%, met
   * - M1.j, Metal1
     - at least 35%
     - 25.64%, below
     - 22.61%, below
   * - M2.j, Metal2
     - at least 35%
     - 15.62%, below
     - 13.00%, below
   * - M3.j, Metal3
     - at least 35%
     - 19.23%, below
     - 15.92%, below
   * - M4.j, Metal4
     - at least 35%
     - 17.06%, below
     - 14.83%, below
   * - M5.j, Metal5
     - at least 35%
     - 14.08%, below
     - 13.27%, below
   * - M1Fil.h, Metal1 window
     - at least 25%
     - 24.23%, 2 windows
     - 14.24%, 23 windows
   * - M2Fil.h, Metal2 window
     - at least 25%
     - 9.09%, 6 windows
     - 2.61%, 36 windows
   * - M3Fil.h, Metal3 window
     - at least 25%
     - 11.95%, 4 windows
     - 3.27%, 29 windows
   * - M4Fil.h, Metal4 window
     - at least 25%
     - 9.63%, 6 windows
     - 4.23%, 32 windows
   * - M5Fil.h, Metal5 window
     - at least 25%
     - 14.81%, 6 windows
     - 11.54%, 36 windows
   * - TM1.c, TopMetal1
     - at least 25%
     - 10.57%, below
     - 9.35%, below
   * - TM2.c, TopMetal2
     - at least 25%
     - 0.00%, below
     - 39.43%, met
   * - every maximum (AFil.g1, AFil.g3, M1.k to M5.k, M1Fil.k to M5Fil.k, TM1.d, TM2.d, LBE.i)
     -
     - met
     - met
   * - Slt.i, slits in plates over 35 x 35 um, Metal1 to TopMetal2
     - at least 6%
     - met
     - met

From the top's report, the lowest windows of Metal1 to Metal3 have their
lower-left corner at (1,600, 1,188.28) um, that of Metal4 at (2,000, 800) and
that of Metal5 at (1,600, 800), which is the spine above its SRAMs. The
partition's lowest windows all lie at (622.72, 0), against its east edge.

The partition's TM2.c marker is expected. The partition draws no TopMetal2,
and the top's straps cover it with TopMetal2 at 39.43% of the die.

Against the project's density report
------------------------------------

The project's report of the same GDS comes from ``make check-density`` in the
same clean-checkout run. The integration notes give the top's figures, and
the partition's are in that run's ``build/density/rcu_channel.rpt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rcu_channel`` deck / script
     - ``elnath_rcu`` deck / script
   * - Activ overall
     - 33.92% / 33.90%
     - 31.62% / 31.61%
   * - Metal1 overall
     - 25.64% / 25.62%
     - 22.61% / 22.60%
   * - Metal2 to TopMetal2 overall
     - equal at two decimals
     - equal at two decimals
   * - lowest window, Metal1 to Metal5
     - within 0.01 points, same places
     - within 0.01 points, same places
   * - windows below 25%, Metal1 to Metal5
     - 2, 6, 4, 6, 6 / the same
     - 23, 36, 29, 32, 36 / the same
   * - rules below the minimum
     - 13 / 12, with TopMetal2 left out as not drawn
     - 12 / 12, the same rules

The deck and the script agree on every verdict, on every window count and on
where the lowest windows lie. The deck reads Activ and Metal1 up to 0.02 points
higher at both levels. The script merges each layer flat before measuring it,
while the deck measures in deep mode. We did not trace the difference further,
as it is far smaller than the fill that either layer needs. The script checks
neither the slit rule nor LBE, and the deck found nothing on either.

What it means for chip fill
---------------------------

The deck confirms the integration notes. The chip's fill must raise Activ,
Metal1 to Metal5 and TopMetal1 over the block, by about 3.4 points overall for
Activ and 12 to 22 points for the metals. The windows are the harder part:
Metal2 to Metal4 fall to 2.6 to 4.2% over the spine, so fill must be dense
there, and every Metal2 and Metal5 window over the block is below 25%. No
maximum and no slit rule has a marker, and the script's highest window of any
layer is 34.04% (Activ, against 65%), so the block's own shapes do not limit
fill anywhere. The overall figures count only the block's
extent. A deck run on the chip will measure against the chip's boundary.

Failing cases
-------------

Each of these was run once on a bad input and failed as intended::

    FAIL: no layout .../none.gds
    runner's last line: RuntimeError: Unexpected end-of-file (position=1000000, record number=79552, cell=sg13g2_nand2_1), in file: ...
    FAIL: no deck log .../truncated_rcu_channel_density.log: No such file or directory
    FAIL: the deck did not finish, .../final_rcu_channel_density.log has no completion line
    FAIL: cannot parse report .../final_rcu_channel_density.lyrdb: no element found: line 410, column 44

The inputs were a GDS that does not exist, the partition's GDS cut at 1 MB,
the partition's deck stopped after 40 s, and the partition's report cut to half
its length. The stopped deck showed why the target reads the deck's log. KLayout
still wrote a well-formed report when it was stopped, holding a single AFil.g
marker, which on its own would read as a finished run with one violation.

Not run or not covered
----------------------

* A GDS whose top cell is not the level's name fails only after the whole deck
  has run, when the summary reads the report's top cell. This case was not run.
* The deck ran on Release 1.0's layouts only, without fill. The Release 1.1
  layouts have not been measured.
* The summary gives limits only for violated rules, from the report's markers.
  A met window rule has no marker and shows no figure.
* ``make density-deck`` is not part of ``make signoff``, because the top alone
  takes about 30 minutes.
