#------------------------------------------------------------------------------
# metal_import.tcl
# Database of the spliced metal-only layout
#------------------------------------------------------------------------------

source flow/config.tcl

set metal_dir $::env(METAL_RESULTS)

use_derived_kit $::env(METAL_KIT)
read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
  read_lef $lef
}
read_def $metal_dir/6_metal.spliced.def
write_db $metal_dir/6_metal.import.odb
