# -----------------------------------------------------------------------------
# pfb_top_eco.toml    Sign-off of the top after the row-write ECO
# -----------------------------------------------------------------------------

include = ["signoff/pfb_top.limits.toml", "signoff/pfb_top.common.toml"]
design = "designs/pfb_top_eco.json"

[files]
synth = "build/pfb_top_eco/synth.v"
def = "build/pfb_top_eco/6_final.def"
gds = "build/pfb_top_eco/6_final.gds"

# Release 1.3's routed top is the start. New cells go into free sites and
# only the nets whose pins changed are routed again, so ports, pins, outline,
# every placed cell and the clock tree stay as released.
[frozen]
start = "build/pfb_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO of release 1.3: ROW_CTRL.GO is served with CTRL.SCRUB_EN low"
except = [
    "_23243_",   # o21ai_1, released data input of u_registers.go_bit, replaced by the new cone
    "_23244_",   # o21ai_1, read only by _23243_
    "_23751_",   # a21o_1, released data input of u_scrubber.go_fetched, replaced by the new cone
    "_16780_",   # inv_1, read only by _23751_
]

# The same twelve taps as the released top
[power]
sources.VDD = [["TopMetal2", 529.68, 10.00], ["TopMetal2", 1648.56, 10.00], ["TopMetal2", 2767.44, 10.00], ["TopMetal2", 555.96, 1668.32], ["TopMetal2", 1601.88, 1668.32], ["TopMetal2", 2646.28, 1668.32]]
sources.VSS = [["TopMetal2", 592.68, 10.00], ["TopMetal2", 1708.56, 10.00], ["TopMetal2", 2849.44, 10.00], ["TopMetal2", 486.96, 1668.32], ["TopMetal2", 1520.88, 1668.32], ["TopMetal2", 2555.28, 1668.32]]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The kit's extra rules run on the whole top, lanes included
[decks]
extra_rules = true

# The release's power target, and the ECO's own targets from the patch
# (Kendal-PFB plan, section 11)
[[goal]]
figure = "power_mw"
max = 129.5

[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 18

# The bench patch's copy of the testbench, with the row-write run and the
# scrub run without the SCRUB_EN workaround, counts for coverage and mutants
[[extra_bench]]
top = "pfb_tb"
files = ["build/pfb_top_eco/source/tests/pfb_tb.sv"]
plusargs = ["+test=row_write", "+test=scrub +seed=4"]

# Faults planted in a copy of the project, in the ECO's own RTL copy and
# layout
[[fault]]
name = "alarm_three_cycles_late"
build = "patch -d build/pfb_top_eco/source -p1 < tests/cases/faults/alarm_three_cycles_late.patch"
fails = "bench"

# Release 1.3's scrubber and register file in place of the ECO's fail the
# row-write tests of the bench patch. The copy is marked newer than its
# inputs, so that make does not rebuild it from the patch.
[[fault]]
name = "row_write_fix_reverted"
build = "cp rtl/top/pfb_scrubber.sv rtl/top/pfb_register_file.sv build/pfb_top_eco/source/rtl/top/ && touch build/pfb_top_eco/source/rtl.done"
command = "make eco-tests THREADS=4"
says = "FAIL"

[[fault]]
name = "tap_behind_bar"
build = "python3 tests/cases/faults/plant.py tap-behind-bar build/pfb_top_eco/6_final.def"
command = "python3 scripts/check_floorplan.py --level top --settings flow/top/settings.tcl --lane-lef build/pfb_lane/pfb_lane.lef --lane-def build/pfb_lane/6_final.def --lane-settings flow/lane/settings.tcl --supply-taps 3 --def build/pfb_top_eco/6_final.def"
says = "FAIL  supply taps"
needs = ["build/pfb_top_eco/6_final.def", "build/pfb_lane/pfb_lane.lef", "build/pfb_lane/6_final.def"]

# The committed abstract and timing views of the ECO equal the ones that make
# builds from its final database
[[rebuilt]]
committed = "views/pfb_top_eco/pfb_top.lef"
built = "build/views/pfb_top_eco/pfb_top.lef"

[[rebuilt]]
committed = "views/pfb_top_eco/pfb_top_*.lib"
built = "build/views/pfb_top_eco/pfb_top_*.lib"
