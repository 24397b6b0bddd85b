# Bad case for the compact top's pin check: two released pins altered in a
# copy of flow/elnath_rcu/compact_pins.txt. clk moves one Metal2 track
# (0.48 um) to the east; pt_valid keeps its rectangle on Metal3.
s/^clk Metal2 1787420 0 1787620 720$/clk Metal2 1787900 0 1788100 720/
s/^pt_valid Metal2 1746140 0 1746340 720$/pt_valid Metal3 1746140 0 1746340 720/
