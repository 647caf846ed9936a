B0 stepping: 10 ps of hold uncertainty on every clock and mode, and a 75 ps transition limit on every pin of the partition and on the data paths of the top.

diff -ru a/constraints/vdfe_port.func.sdc b/constraints/vdfe_port.func.sdc
--- a/constraints/vdfe_port.func.sdc
+++ b/constraints/vdfe_port.func.sdc
@@ -3,7 +3,7 @@
 set dsp_period 1111
 create_clock -name dsp_clk -period $dsp_period [get_ports dsp_clk]
 set_clock_uncertainty -setup 33 [get_clocks dsp_clk]
-set_clock_uncertainty -hold 5 [get_clocks dsp_clk]
+set_clock_uncertainty -hold 10 [get_clocks dsp_clk]
 
 # on-chip variation
 set_timing_derate -early 0.95 -cell_delay
@@ -14,7 +14,7 @@
 set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
 set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
 
-set_max_transition 100 [current_design]
+set_max_transition 75 [current_design]
 
 # functional mode
 # scan_en low selects the functional flip-flop inputs and opens the clock gates by their own enables
diff -ru a/constraints/vdfe_port.shift.sdc b/constraints/vdfe_port.shift.sdc
--- a/constraints/vdfe_port.shift.sdc
+++ b/constraints/vdfe_port.shift.sdc
@@ -1,7 +1,7 @@
 # shift clock
 create_clock -name dsp_clk -period 10000 [get_ports dsp_clk]
 set_clock_uncertainty -setup 120 [get_clocks dsp_clk]
-set_clock_uncertainty -hold 5 [get_clocks dsp_clk]
+set_clock_uncertainty -hold 10 [get_clocks dsp_clk]
 
 # on-chip variation
 set_timing_derate -early 0.95 -cell_delay
@@ -12,7 +12,7 @@
 set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
 set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
 
-set_max_transition 100 [current_design]
+set_max_transition 75 [current_design]
 
 # shift mode
 # scan_en high selects the scan inputs of every flip-flop and holds the clock gates open
diff -ru a/constraints/vdfe_top.func.sdc b/constraints/vdfe_top.func.sdc
--- a/constraints/vdfe_top.func.sdc
+++ b/constraints/vdfe_top.func.sdc
@@ -3,12 +3,12 @@
 set dsp_period 1111
 create_clock -name dsp_clk -period $dsp_period [get_ports dsp_clk]
 set_clock_uncertainty -setup 33 [get_clocks dsp_clk]
-set_clock_uncertainty -hold 5 [get_clocks dsp_clk]
+set_clock_uncertainty -hold 10 [get_clocks dsp_clk]
 
 # management clock
 create_clock -name mgmt_clk -period 4000 [get_ports mgmt_clk]
 set_clock_uncertainty -setup 120 [get_clocks mgmt_clk]
-set_clock_uncertainty -hold 5 [get_clocks mgmt_clk]
+set_clock_uncertainty -hold 10 [get_clocks mgmt_clk]
 
 # on-chip variation
 set_timing_derate -early 0.95 -cell_delay
@@ -17,6 +17,8 @@
 set_timing_derate -late 1.05 -net_delay
 
 set_max_transition 100 [current_design]
+# data paths are held to 75 ps; the clock tree is frozen with the A0 layout and keeps the A0 limit
+set_max_transition -data_path 75 [all_clocks]
 
 # functional mode
 # scan_en low selects the functional flip-flop inputs and opens the clock gates by their own enables
diff -ru a/constraints/vdfe_top.shift.sdc b/constraints/vdfe_top.shift.sdc
--- a/constraints/vdfe_top.shift.sdc
+++ b/constraints/vdfe_top.shift.sdc
@@ -2,7 +2,7 @@
 create_clock -name dsp_clk -period 10000 [get_ports dsp_clk]
 create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
 set_clock_uncertainty -setup 120 [all_clocks]
-set_clock_uncertainty -hold 5 [all_clocks]
+set_clock_uncertainty -hold 10 [all_clocks]
 
 # on-chip variation
 set_timing_derate -early 0.95 -cell_delay
@@ -11,6 +11,8 @@
 set_timing_derate -late 1.05 -net_delay
 
 set_max_transition 100 [current_design]
+# data paths are held to 75 ps; the clock tree is frozen with the A0 layout and keeps the A0 limit
+set_max_transition -data_path 75 [all_clocks]
 
 # shift mode
 # scan_en high selects the scan inputs of every flip-flop and holds the clock gates open
