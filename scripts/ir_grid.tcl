# Static IR drop and segment currents of one supply net, with the power of
# every instance taken from a map (instance, watts), at the typical supply.
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set net [$block findNet $::env(IR_NET)]
if {$net eq "NULL"} { error "no net $::env(IR_NET) in $::env(IR_DEF)" }

# supply voltages
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $::env(IR_VOLTS) }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}

# The solver reads instance names without the Verilog escapes.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

# power map, every entry placed
set scene [sta::cmd_scene]
set mapped [dict create]
set total 0.0
set map [open $::env(IR_MAP)]
while {[gets $map line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line \t] name watts
  set name [string map {\\ {}} $name]
  if {![dict exists $instances $name]} { error "$::env(IR_MAP): $name is not placed in $::env(IR_DEF)" }
  psm::set_inst_power [dict get $instances $name] $scene $watts
  dict set mapped $name 1
  set total [expr {$total + $watts}]
}
close $map
if {[dict size $mapped] == 0} { error "$::env(IR_MAP) gives no instance" }

# Fill cells, which the power netlist leaves out, are the only instances
# allowed without power. They draw no current in the grid.
set unmapped [dict create]
dict for {name inst} $instances {
  if {[dict exists $mapped $name]} continue
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} { error "$::env(IR_MAP) gives no power for $name" }
  psm::set_inst_power $inst $scene 0.0
  dict incr unmapped [[$inst getMaster] getName]
}
puts "MAPPED [dict size $mapped] [format %.6e $total]"
dict for {master count} $unmapped { puts "UNMAPPED $master $count" }

# The supply pins must be where the sign-off configuration puts the sources.
if {[info exists ::env(IR_SOURCES)] && $::env(IR_SOURCES) ne ""} {
  set boxes {}
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] { lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
  set units [$block getDbUnitsPerMicron]
  set sources [open $::env(IR_SOURCES)]
  set count 0
  while {[gets $sources line] >= 0} {
    if {$line eq ""} continue
    lassign $line layer x y
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    set found 0
    foreach box $boxes {
      lassign $box box_layer x0 y0 x1 y1
      if {$box_layer eq $layer && $x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} { set found 1 }
    }
    if {!$found} { error "no $::env(IR_NET) pin at source $line" }
    incr count
  }
  close $sources
  if {$count != [llength $boxes]} { error "$count sources against [llength $boxes] pin shapes of $::env(IR_NET)" }
  puts "SOURCES $count"
}

analyze_power_grid -net $::env(IR_NET) -source_type FULL -voltage_file $::env(IR_OUT)/$::env(IR_NET).voltage.csv \
  -enable_em -em_outfile $::env(IR_OUT)/$::env(IR_NET).current.csv
puts "IR FINISHED"
