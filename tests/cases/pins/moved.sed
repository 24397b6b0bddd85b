# Bad case for the top's pin check: two released pins altered in a copy of
# flow/elnath_rcu/release_pins.txt. clk moves one Metal2 track (0.48 um) to
# the east; pt_valid keeps its rectangle on Metal3.
s/^clk Metal2 1892540 0 1892740 720$/clk Metal2 1893020 0 1893220 720/
s/^pt_valid Metal2 1851260 0 1851460 720$/pt_valid Metal3 1851260 0 1851460 720/
