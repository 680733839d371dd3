# Hierarchical synthesis of one level (yosys -c flow/synth.tcl)

source [file join [file dirname [info script]] common.tcl]

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

proc run {args} {
  return [yosys tee -q -s result.string {*}$args]
}

# Names never hold a space, so a line with one is select's warning about an empty match
proc listing {args} {
  return [lsearch -all -inline -not -regexp [split [string trim [run select {*}$args]] "\n"] {^$|\s}]
}

# Kit cells, SRAMs and pads as black boxes
set slow_libs [corner_libs slow]
foreach lib $slow_libs {
  yosys read_liberty -lib $lib
}

# Elaboration
yosys read_slang --keep-hierarchy --top $top {*}$::env(SYNTH_RTL)
yosys hierarchy -check -top $top

# A hardened partition is a black box at this level
set boxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}]

# slang names each instance's module after its path (mahlab_corr$mahlab_chip.u_core.u_corr).
# A module with a single instance takes its own name back; copies are numbered in path order.
set by_base [dict create]
foreach module [lsort -dictionary [listing -list-mod *]] {
  dict lappend by_base [lindex [split $module \$] 0] $module
}
dict for {base modules} $by_base {
  set index 0
  foreach module $modules {
    if {$module eq $base} {
      continue
    }
    set name [expr {[llength $modules] == 1 ? $base : "${base}_$index"}]
    yosys rename $module $name
    yosys chtype -map $module $name
    incr index
  }
}

foreach box $boxes {
  yosys blackbox $box
}
yosys hierarchy -top $top

# Coarse and fine optimization, module by module. State machines keep their RTL
# encoding: a one-hot recode keeps the register's name with other bits behind it, and
# the sign-off's register pairing then fails on everything the state reaches.
yosys synth -top $top -run :fine -nofsm
yosys opt -full
yosys memory_map
yosys opt -full
yosys techmap
yosys opt -fast

# Leaf clock gates from register enables. Groups below this size keep their enable mux,
# because a gate costs more area and clock power than it saves on one or two flops.
set gate_min_flops 3
yosys clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $gate_min_flops

# Register names follow their output nets, for equivalence and for the constraints
yosys splitnets
yosys rename -wire {t:$_*DFF*}

# Flops, then their scan twins
set dont_use [dont_use_cells]
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
set flop_dont_use {-dont_use sg13g2_dfrbp_1 -dont_use sg13g2_dfrbpq_2 -dont_use sg13g2_sdf*}
yosys dfflibmap -liberty [lindex $slow_libs 0] {*}$dont_use_args {*}$flop_dont_use
yosys techmap -map [file join $project_root flow synth_scan_cells.v]
yosys opt_clean

# Scan enable: every scan flop and clock gate takes the level's scan_en. A module that
# holds them, or holds a module that does, gets a scan_en input if its RTL has none.
set scan_net scan_en
set scan_cells {sg13g2_sdfrbpq_1 sg13g2_slgcp_1}

proc ensure_scan_port {module} {
  global scan_net top
  if {[llength [listing -list $module/i:$scan_net]]} {
    return
  }
  if {$module eq $top} {
    error "synth: $top holds scan cells but has no $scan_net input"
  }
  yosys add -input $scan_net 1 $module
  foreach entry [listing -list t:$module] {
    lassign [split $entry /] parent instance
    ensure_scan_port $parent
    yosys cd $parent
    yosys connect -port $instance $scan_net $scan_net
    yosys cd
  }
}

foreach module [listing -list-mod *] {
  set cells {}
  foreach cell_type $scan_cells {
    lappend cells {*}[listing -list $module/t:$cell_type]
  }
  if {![llength $cells]} {
    continue
  }
  ensure_scan_port $module
  yosys cd $module
  foreach entry $cells {
    yosys connect -port [lindex [split $entry /] 1] SCE $scan_net
  }
  yosys cd
}
yosys hierarchy -top $top

# Logic mapping for delay at the slow corner. The delay target is the clock period, since
# every module boundary of this design is a register or a short path.
set period_ps [expr {round($clock_period_ns * 1000)}]
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel

set abc_script [join [list \
  strash dch,-f "map,-D,$period_ps" topo "stime,-c" "buffer,-c" "upsize,-c,-D,$period_ps" \
  "dnsize,-c,-D,$period_ps" "stime,-p"] ";"]
yosys abc -D $period_ps -constr $constraint_file -liberty [lindex $slow_libs 0] \
  {*}$dont_use_args -script +$abc_script
yosys opt_clean -purge

# Constants, port feedthroughs and checks
yosys setundef -zero
yosys hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys insbuf -buf sg13g2_buf_1 A X
yosys opt_clean
yosys check -assert -mapped
yosys hierarchy -check -top $top

# Reports: the cell counts per module and level, and the same as JSON for the summary
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
yosys tee -q -o $out_dir/stat.txt stat -top $top {*}$liberty_args
yosys tee -q -o $out_dir/stat.json stat -json -top $top {*}$liberty_args

# Flops behind a leaf gate of their own module
set channel [open $out_dir/gating.tsv w]
puts $channel "module\tflops\tgated"
foreach module [lsort [listing -list-mod *]] {
  set flops [llength [listing -list $module/t:sg13g2_sdfrbpq_1]]
  set gated [llength [listing -list $module/t:sg13g2_slgcp_1 %co2:+\[GCLK,CLK\] $module/t:sg13g2_sdfrbpq_1 %i]]
  puts $channel "$module\t$flops\t$gated"
}
close $channel

yosys write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v.tmp
file rename -force $out_dir/synth.v.tmp $out_dir/synth.v
