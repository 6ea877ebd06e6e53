# Timing ECO on the routed database
# Run with: make eco, which runs flow/eco_electrical.tcl on its result.
# Writes 5_4_eco.odb, 5_4_eco.sdc and 5_4_eco_after.*.spef.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(TEIDE_ROOT) flow eco_nets.tcl]

# The stage variables are not erased: the repair needs the margins of the
# tree step, and the router the settings of detailed routing.
# The design is loaded with the placement's SDC, written before the tree,
# whose port delays have no reference pin. The SDC of global route holds
# port delays that count from a register's clock pin (at_mean_arrival), and
# reading the constraints again below replaced them; OpenSTA then crashes
# some time later (signal 11 in ArrivalVisitor::enqueueRefPinInputDelays,
# as the sign-off command's sdc.tcl warns). r33's ECO crashed there twice at
# its first timing update, on one thread; r25's crash in the same place had
# been put down to the thread count.
load_design 5_3_fillcell.odb 3_place.sdc

# Worst slack and failing endpoints at each corner
proc eco_summary {tag} {
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      # A path from find_timing_paths is freed by the next call, so each is read at once
      set worst [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
      set slack [get_property $worst slack]
      set from [get_full_name [get_property $worst startpoint]]
      set to [get_full_name [get_property $worst endpoint]]
      set failing 0
      set total 0.0
      set starts [dict create]
      foreach path [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        incr failing
        set total [expr {$total + [get_property $path slack]}]
        dict incr starts [get_full_name [get_property $path startpoint]]
      }
      utl::info FLW 981 [format "%s: %s %s worst %.3f ns, %d endpoints failing, total %.3f ns, %s to %s" \
        $tag $corner $check $slack $failing $total $from $to]
      if {$failing} {
        set counts {}
        foreach {start count} [lsort -stride 2 -index 1 -integer -decreasing $starts] {
          lappend counts "$start $count"
        }
        utl::info FLW 992 "$tag: $corner $check failing endpoints by start point: [join [lrange $counts 0 9] {, }]"
      }
    }
  }
  utl::info FLW 987 [format "%s: %d slew and %d capacitance violations" $tag \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Parasitics of the routed wires
# extract_parasitics re-encodes the wires that it reads: on 5_3_fillcell.odb
# of r10 it cut their entries from 7.7 to 3.5 million. The router takes these
# wires up again, so each extraction runs in an openroad session of its own
# on the written database, and this session only reads the SPEFs. Each corner
# reads its own, since the slow corner's capacitance is 12% over the
# nominal extraction and the fast corner's 12% under it.
proc extract_spef {odb stem} {
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_SPEF_STEM) $stem
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
    [file join $::env(TEIDE_ROOT) flow extract_spef.tcl] >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $stem.$corner.spef
  }
}

extract_spef 5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco_before

# Constraints after the tree
# The SDC is read after the SPEFs, since its port budgets count from the
# clock arrivals on the extracted wires. Read before them, the fast corner's
# worst setup (a port path) on r22's 5_3_fillcell.odb came out 26 ps over
# make timing-report's figure, and 8 ps over when read after.
set ::clock_tree_built 1
read_sdc $::env(TEIDE_SDC)
set_propagated_clock [all_clocks]

# Timing runs on one thread, the router on NUM_CORES.
set_thread_count 1
eco_summary "before the ECO"

# Repair
# Fill is taken out so that new cells find room in its sites and in those
# that decap left free before routing (flow/decap.tcl). Decap stays where it
# was routed around: put in after routing, it meets the routed Metal1.
set fill_removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
utl::info FLW 985 "ECO: $fill_removed fill cells taken out."
set snapshot [instance_snapshot]

# Placed cells are LOCKED through the repair and legalization, so that only
# new and resized cells move and the routing of the rest stands.
set locked [lock_placed [[ord::get_db_block] getInsts]]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The router follows every change from here on. Sizing ahead of this
# crashed in its database callback (signal 11 in GlobalRouter::addDirtyNet).
global_route -start_incremental

# Drivers over a limit
# The design repair finds a miss on the SPEF but mends it on its own Steiner
# estimate at the platform's 0.173 fF/um, where r25's extracted wires carry
# 0.24 fF/um at slow (median) and up to 0.63 near the SRAMs. It left 29
# placement buffers (sg13g2_buf_1) at 0.31 to 0.39 pF in r25's ECO. Drivers
# are therefore sized on the SPEFs first, to 90% of each limit, since the
# nets of a resized cell are routed again (runs/r30-eco-repair.rst).
set limit_nets_left [size_limit_drivers 0.1 "ECO, extracted parasitics"]

# Setup
# Sizing alone, on the SPEFs. Pin swaps are left out, since a swapped pin no
# longer matches the SPEF read again below. The other moves build a net's
# tree from its global route, which on a routed database need not reach
# every pin (RSZ-0074 on the r10 database, even with -skip_buffering).
repair_timing_helper -setup -sequence sizeup -skip_last_gasp

# Estimates for the nets that change
# With the SPEFs alone the repair times a net that it adds or splits on its
# pin loads (EST-0027): r25's ECO buffers were all sg13g2_buf_1, and
# wire36169 left 3.22 ns at an SRAM pin. New nets get placement estimates at
# the extraction's median per corner (0.214 fF/um nominal, times 1.12 and
# 0.88), and the SPEFs are read again over every other net. Sizing changed
# no net's pins, so those still time exactly as extracted. A net on which a
# later repair resizes a cell is estimated from then on.
set_wire_rc -signal -corner slow -resistance 2.07259E-03 -capacitance 2.4E-04
set_wire_rc -signal -corner fast -resistance 2.07259E-03 -capacitance 1.9E-04
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.$corner.spef
}

# Buffers
# sg13g2_buf_1 is kept out: it drove 0.32 to 0.37 pF after routing in r25's
# ECO, and 137 and 192 fF in r22's. Nets that no size brought within their
# limits get an sg13g2_buf_4 (gates with no stronger size, and SRAM inputs
# whose wire alone is too slow).
set_dont_use sg13g2_buf_1
buffer_limit_nets $limit_nets_left sg13g2_buf_4
repair_design_helper

# Setup once more, since the design repair's fanout buffers ignore timing.
# On r25's database fanout36202 took the pw_ready paths from +0.148 to
# -0.286 ns.
repair_timing_helper -setup -sequence sizeup -skip_last_gasp

# Hold
# The ECO times hold on sign-off's parasitics, so it takes a margin of its
# own for the nets it routes again, in place of the flow's margin for
# estimates. With the flow's 0.08 ns r25's ECO put 91 delay cells on
# endpoints that met hold by 0.027 ns or more.
set ::env(HOLD_SLACK_MARGIN) $::env(TEIDE_ECO_HOLD_MARGIN)
repair_timing_helper -hold

# Drivers left over a limit, on the estimates
# No repair command may follow: replace_cell outside a repair leaves the
# estimates of its nets pending, and the next repair stops on them (EST-0104).
size_limit_drivers 0.1 "ECO, after repair"

# Legalization
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Room for the new and resized cells
# Decap takes two free sites in three before routing and the antenna diodes
# much of the rest, so in r21's database the legalizer found no place for 3
# of 66 hold buffers (DPL-0036), every other cell being LOCKED. Decap within
# TEIDE_ECO_DECAP_CLEAR um across and two rows up and down of each added or
# resized cell is taken out first; taking decap out leaves the routing as it
# was. The count goes to the log, and check_decap_spares measures what stays.
set unchanged_names [dict create]
foreach inst [unchanged_instances $snapshot] {
  dict set unchanged_names [$inst getName] 1
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set bucket [expr {20 * $dbu}]
set decap_grid [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match DECAP_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend decap_grid "[expr {$x / $bucket}],[expr {$y / $bucket}]" $inst
}
set clear_x [expr {$::env(TEIDE_ECO_DECAP_CLEAR) * $dbu}]
set clear_y [expr {2 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
set changed_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $unchanged_names [$inst getName]] || [[$inst getMaster] isBlock]} continue
  lappend changed_cells $inst
}
set decap_cleared 0
foreach inst $changed_cells {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $clear_x}]
  set x1 [expr {[$box xMax] + $clear_x}]
  set y0 [expr {[$box yMin] - $clear_y}]
  set y1 [expr {[$box yMax] + $clear_y}]
  for {set gx [expr {$x0 / $bucket - 1}]} {$gx <= $x1 / $bucket} {incr gx} {
    for {set gy [expr {$y0 / $bucket - 1}]} {$gy <= $y1 / $bucket} {incr gy} {
      if {![dict exists $decap_grid "$gx,$gy"]} continue
      set kept {}
      foreach decap [dict get $decap_grid "$gx,$gy"] {
        set dbox [$decap getBBox]
        if {[$dbox xMax] > $x0 && [$dbox xMin] < $x1 && [$dbox yMax] > $y0 && [$dbox yMin] < $y1} {
          odb::dbInst_destroy $decap
          incr decap_cleared
        } else {
          lappend kept $decap
        }
      }
      dict set decap_grid "$gx,$gy" $kept
    }
  }
}
utl::info FLW 986 "ECO: $decap_cleared decap cells taken out beside [llength $changed_cells] added or resized cells."

set locked [lock_placed [unchanged_instances $snapshot]]
detailed_placement

# Resized cells taken far by the legalizer
# Where no site beside a resized cell is free, the legalizer takes it to the
# nearest room. In r29c five u_frame_parser.st_data flops sized up to
# sg13g2_sdfrbpq_2 went 104 to 353 um, and the wires to them broke the slew
# limit at slow (to 3.38 ns against 2.51). Such a cell takes back its old size
# and place, held there, and the legalizer runs again for the new cells.
set move_limit [expr {$::env(TEIDE_ECO_MOVE_LIMIT) * $dbu}]
set restored {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $snapshot $name]} continue
  lassign [lindex [dict get $snapshot $name] 0] master location orient
  if {[[$inst getMaster] getName] eq $master} continue
  lassign $location x y
  lassign [$inst getLocation] new_x new_y
  set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
  if {$distance <= $move_limit} continue
  utl::info FLW 995 [format "ECO: %s back to %s, the legalizer had moved it %.1f um." \
    $name $master [expr {double($distance) / $dbu}]]
  replace_cell $name $master
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  lappend restored $inst
}
if {[llength $restored]} {
  detailed_placement
}
utl::info FLW 994 "ECO: [llength $restored] resized cells back to their old size and place."
foreach inst [concat $locked $restored] {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Global routes of what changed
set changed [changed_nets $snapshot]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

# Development runs on a database with many router violations stop here,
# since a detailed route over it would try to repair all of them.
if {[env_var_equals ECO_SKIP_ROUTE 1]} {
  eco_summary "after repair, changed nets estimated"
  utl::info FLW 982 "ECO_SKIP_ROUTE=1: stopped before detailed routing, nothing written."
  exit
}

# Detailed route of the changed nets
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed $::env(OR_SEED) \
  -drc_report_iter_step 5 -verbose 1]

set_thread_count $::env(NUM_CORES)

# An ECO route can stop at pin access with DRT-1231 on a net that the ECO did
# not touch. The wires of that net are taken up too and the route runs again,
# up to three times.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $route_log]
  if {$attempt == 3 || ![llength $pins]} {
    error $message
  }
  foreach {match inst_name pin_name} $pins {
    set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
    set net [$iterm getNet]
    utl::warn FLW 983 "No access point on $inst_name/$pin_name: wires of [$net getName] taken up."
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
utl::info FLW 984 "ECO route: [drt::detailed_route_num_drvs] violations left."

# Antenna rounds
# The nets routed again can break the antenna rule, and the route stage's
# rounds may have left a few (r29: 2 nets after one round of 57 diodes).
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
  utl::info FLW 993 "ECO antenna round $round: [drt::detailed_route_num_drvs] router violations left."
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Fill, as in the flow's step after routing
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

if {![design_is_routed]} {
  error "Design has unrouted nets after the ECO."
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

extract_spef 5_4_eco.odb $::env(RESULTS_DIR)/5_4_eco_after
set_thread_count 1
eco_summary "after the ECO"
