yosys -import

set level $::env(LEVEL)
set out $::env(OUT)
set lib_dir $::env(LIB_DIR)
set period 888.889

# libraries at the slow corner
set logic_libs {}
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend logic_libs [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_*.lib]
  }
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach lib [concat $logic_libs [list $seq_lib]] {
  read_liberty -lib $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib $lib
}

# elaboration
set boxes {}
foreach module $::env(BLACK_BOXES) {
  lappend boxes --blackboxed-module $module
}
read_slang --keep-hierarchy --top $level {*}$boxes {*}$::env(RTL)
hierarchy -check -top $level

# A hardened block has one netlist for all its instances, so parameters on
# instances of a black box are dropped. Each one is listed in the log.
foreach module $::env(BLACK_BOXES) {
  set dump [tee -q -s result.string dump t:$module]
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    log "dropping parameter $name on instances of $module"
    setparam -unset $name t:$module
  }
}

# assertions and prints are for simulation only
chformal -remove
delete {t:$print}

# Arrays are mapped to flops word by word ahead of synth. Its own memory pass
# would widen the words and take the read registers into the array, and the
# flops would then no longer carry the RTL's reg[word][bit] names. Reads past
# the last word of an array are left undefined, as in the RTL.
yosys proc
memory -nowiden -nordff
setundef -undriven -undef w:*rdmux*

# state machines keep the RTL's encoding, since sign-off pairs their state
# bits by name
synth -top $level -noabc -nofsm

# named before the purge, which keeps only the port where a port and an array
# word carry the same bit
yosys rename -wire t:*DFF*
opt -purge

# clock gates ahead of flop mapping
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# flops named after the register bit they hold, so that sign-off pairs
# them with the RTL
splitnets
yosys rename -wire t:*DFF*

# DFFHQx4 has no scan twin and DFFASRHQN no scan flop at all
dfflibmap -liberty $seq_lib -dont_use DFFHQx4* -dont_use DFFASRHQN* -dont_use DFFL* -dont_use *LQ*
opt

set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}
set lib_args {}
foreach lib $logic_libs {
  lappend lib_args -liberty $lib
}
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constr "set_load 3.898"
close $constr
setundef -zero
abc -D $period -constr $out/abc.constr {*}$lib_args {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

check -assert -mapped
tee -o $out/1_synth_check.txt check
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# cell counts over the flattened hierarchy
flatten -noscopeinfo
tee -o $out/1_synth_stat.txt stat -liberty $seq_lib {*}$lib_args
