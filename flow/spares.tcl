#------------------------------------------------------------------------------
# spares.tcl
# Spare cell clusters at the planned sites
#------------------------------------------------------------------------------

set db        [ord::get_db]
set block     [ord::get_db_block]
set dbu       [$block getDefUnits]
set tie       [$db findMaster $spare_tie]
set clock_net [[$block findBTerm clk_core] getNet]

set site_file [open $results_dir/spare_sites.txt]
set sites {}
foreach line [split [read $site_file] \n] {
  if {[string trim $line] ne "" && ![string match #* [string trim $line]]} {
    lappend sites $line
  }
}
close $site_file
if {![llength $sites]} {
  error "spares: no site in $results_dir/spare_sites.txt"
}

#------------------------------------------------------------------------------
# Clusters
#------------------------------------------------------------------------------

# Every input is tied low, inputs shared in turn among the cluster's tie
# cells, and every output is left open. The flip-flops are sinks of the
# clk_core tree like the registers, so that a fix uses them without a new
# clock wire. Their D input is tied, so no path reaches them.
set spare_names {}
set spare_nets  {}
foreach site $sites {
  lassign $site cluster x y region
  set prefix [format spare_%03d $cluster]
  set members {}
  set ties {}
  for {set index 0} {$index < $spare_ties} {incr index} {
    set inst [odb::dbInst_create $block $tie ${prefix}_tie_$index]
    set net  [odb::dbNet_create $block ${prefix}_tie_${index}_net]
    [$inst findITerm L] connect $net
    lappend ties $net
    lappend members $inst
    lappend spare_nets [$net getName]
  }
  set input 0
  foreach {role master_name count} $spare_cluster {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${role}_$index]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect [lindex $ties [expr {$input % $spare_ties}]]
          incr input
        }
      }
      lappend members $inst
    }
  }

  # The cells start in two rows centred on the site, and legalization puts
  # them on free sites nearby together with the design.
  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set row_x [list 0 0]
  foreach inst $members {
    set row [expr {[lindex $row_x 0] <= [lindex $row_x 1] ? 0 : 1}]
    set cell_x [expr {round($x * $dbu - $width / 4) + [lindex $row_x $row]}]
    set cell_y [expr {round(($y - $row * $row_height) * $dbu)}]
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    lset row_x $row [expr {[lindex $row_x $row] + [[$inst getMaster] getWidth]}]
    lappend spare_names [$inst getName]
  }
}
global_connect

set_dont_touch [get_cells $spare_names]
set_dont_touch [get_nets $spare_nets]
puts "spares: [llength $sites] clusters, [llength $spare_names] cells"
