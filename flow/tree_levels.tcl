#------------------------------------------------------------------------------
# tree_levels.tcl
# Clock tree cells by level, from a saved stage
#------------------------------------------------------------------------------

source flow/config.tcl
source flow/report.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(TREE_ODB)
report_tree_levels [file rootname $::env(TREE_OUT)]
