# Job file for the equivalence check of the placed netlist against the RTL
# usage: tclsh equiv_job.tcl TOP LIBERTY_FILES

lassign $argv top libraries
set quoted [join [lmap library $libraries { format '%s' [file normalize $library] }] ", "]
puts "input_paths:
  - \['inputs/reference.v', 'inputs/reference.v.boxes'\]
  - \['inputs/netlist.v', 'inputs/reference.v.boxes'\]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: \[$quoted\]
mode: replace
golden_x: free
coarse_cells: true
clock: \['core_clk', 'cfg_clk', 'rx_clk'\]
control_rule: off
constants: {scan_en: 0}
budget_wall_s: 1200
report_json: 'equiv.json'"
