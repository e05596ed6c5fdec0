# Hierarchical synthesis of one level (yosys -c)
#
# Environment: CONFIG (the level's synthesis settings: design, synth_period and
# synth_keep_modules), RTL_FILES, BLACKBOXES (hardened blocks, optional),
# BUILD_DIR, PLATFORM_DIR.

yosys -import
source [file join [file dirname [info script]] platform.tcl]
source $::env(CONFIG)

set build_dir [file normalize $::env(BUILD_DIR)]
file mkdir $build_dir/reports

# Liberty views for mapping and stat, slow corner
set map_liberty [cell_liberty ss]
set map_args {}
foreach lib $map_liberty {
    lappend map_args -liberty $lib
}
set stat_args $map_args
foreach lib [macro_liberty] {
    lappend stat_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}

# Cells and memories as black boxes
foreach lib [concat $map_liberty [macro_liberty]] {
    read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# RTL
# The memory models under rtl/models are never read here: the macros stay
# black boxes from their Liberty, so nothing of a model can be synthesized.
set slang_args [list -D SYNTHESIS --keep-hierarchy --no-implicit-memories --ignore-assertions --top $design]
if {[info exists ::env(BLACKBOXES)]} {
    foreach module $::env(BLACKBOXES) {
        lappend slang_args --blackboxed-module $module
    }
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Hierarchy: the units named in the config stay, everything else is
# flattened into them. The small wrappers must go, because a register's QN
# inverter at a module's edge can't be merged into the logic it feeds.
# Elaboration gives every instance its own module (NAME$PATH).
foreach module [tee -q -s result.string select -list-mod *] {
    set base [lindex [split [string trimleft $module \\] \$] 0]
    if {$base eq $design || $base in $synth_keep_modules} {
        setattr -mod -set keep_hierarchy 1 $module
    }
}
flatten
opt_clean

# Generic synthesis, hierarchy kept
# Kogge-Stone carry lookahead, because the ripple default loses about a
# gate level per bit on the comparators.
synth -top $design -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Flops: RVT, plain D with QN only, so every one has an SDFH twin
dfflibmap -liberty [flop_liberty ss] {*}$dont_use_args
opt

setundef -zero

# Logic, RVT and LVT
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $buffer_cell"
puts $file "set_load 3.9"
close $file
abc -D $synth_period -constr $constraints {*}$map_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}[concat $buffer_cell A Y]

# Reports
tee -o $build_dir/reports/synth_check.txt check
tee -o $build_dir/reports/synth_stat.txt stat {*}$stat_args
tee -q -o $build_dir/reports/synth_stat.json stat -json {*}$stat_args
check -assert -mapped

# Every flop is RVT with a scan twin, and no SLVT cell slipped in
select -assert-none t:DFFHQx4* t:DFFLQ* t:DFFASR* t:*_ASAP7_75t_SL
select -assert-none t:DFF*_ASAP7_75t_L

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
