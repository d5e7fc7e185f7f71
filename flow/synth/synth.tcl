yosys -import

set top $::env(SYNTH_TOP)
set out [file normalize $::env(SYNTH_OUT)]
set lib_dir [file normalize $::env(SYNTH_LIB_DIR)]
set platform $::env(FLOW_HOME)/platforms/asap7

# ABC merges these for mapping and loses every inverter and buffer when the
# INVBUF library comes first, after which it crashes. Keep SIMPLE in front.
set logic_libs [list \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib]
set seq_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list \
    $platform/lib/NLDM/fakeram7_64x256.lib \
    $platform/lib/NLDM/fakeram7_256x32.lib]

# The platform bars the fractional drives. The scan swap replaces every flop
# by an SDFH cell, so only the DFFHQN cells may be used: DFFHQx4 (Q only),
# the low-clocked, set-reset and latch cells stay out.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
    DFFHQx4_ASAP7_75t_L DFFLQ*_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L
    DHL*_ASAP7_75t_L DLL*_ASAP7_75t_L
}

proc selected {args} {
    set names {}
    foreach line [split [tee -q -s result.string select -list {*}$args] "\n"] {
        if {$line ne ""} {
            lappend names [string range $line [expr {[string first / $line] + 1}] end]
        }
    }
    return $names
}

set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# read
foreach lib [concat $logic_libs [list $seq_lib] $macro_libs] {
    read_liberty -lib $lib
}

read_slang --top $top -G LANES=$::env(LANES) --threads $::env(NUM_THREADS) \
    --keep-hierarchy --ignore-assertions {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# Mapping the units one by one gave no faster paths and 9% more cells, since
# every register output that leaves its module keeps the inverter behind its
# QN pin. The design is flattened here, and each register keeps the path of
# its instance in a scopename attribute for its name in the netlist. Arrays
# are turned into registers first, or their registers would lose the path.
memory
flatten -scopename

# A keep on a register's net keeps the net but not the register, and equal
# registers behind it are still merged, so the keep is copied onto the
# registers themselves.
setattr -set keep 1 w:* a:keep %i %ci1 t:$*dff* %i

set kept_bits 0
foreach cell [selected t:$*dff* a:keep %i] {
    incr kept_bits [rtlil::get_param -uint $top $cell WIDTH]
}

# generic synthesis
synth -top $top -flatten -noabc -arith_tree \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Each flip-flop takes the name of the register bit it drives, so that the
# netlist's registers pair with the RTL's by name in the equivalence proofs.
# A register bit is a net of its own only once the buses are split.
splitnets
yosys rename -wire {t:$_*DFF*}

# map
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints

# abc.script restructures the logic once (&syn2, &if, &synch2) before it
# maps. On the array this took the worst stage at SS from 700 to 575 ps
# against the default delay script, for 5% more cells.
set liberty_args {}
foreach lib $logic_libs {
    lappend liberty_args -liberty $lib
}
# ABC maps for the func period (SYNTH_PERIOD_PS, 1000 ps unless a release
# sets its own)
set period_ps [expr {[info exists ::env(SYNTH_PERIOD_PS)] ? $::env(SYNTH_PERIOD_PS) : 1000}]
abc -script [file normalize flow/synth/abc.script] -D $period_ps -constr $out/abc.constr \
    {*}$liberty_args {*}$dont_use_args

setundef -zero
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

check -assert -mapped

# register names: a flip-flop that drives no whole register bit keeps the
# path of its instance and a number
yosys cd $top
set number 0
foreach cell [selected t:DFF*] {
    if {![string match {$*} $cell]} {
        continue
    }
    set name "_[incr number]_"
    if {[rtlil::has_attr $top $cell scopename]} {
        set name "[string map {" " .} [rtlil::get_attr -string $top $cell scopename]].$name"
    }
    yosys rename $cell $name
}
yosys cd ..

set registers [open $out/registers.txt w]
foreach cell [selected t:DFF*] {
    puts $registers "$cell [rtlil::get_attr -string $top $cell src]"
}
close $registers

# kept registers
set kept_flops [llength [selected t:DFF* a:keep %i]]
set kept [open $out/kept.txt w]
puts $kept "kept register bits in the RTL: $kept_bits"
puts $kept "kept flip-flops in the netlist: $kept_flops"
close $kept
if {$kept_flops != $kept_bits} {
    error "kept registers were merged or lost: $kept_bits bits in the RTL, $kept_flops flip-flops in the netlist"
}

# reports and netlist
tee -o $out/stat.txt stat
tee -q -o $out/stat.json stat -json
write_verilog -noexpr -noattr -nohex -nodec $out/$top.v
