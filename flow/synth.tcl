source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# REGISTER ARRAYS
# The RTL's unpacked register arrays (run_label's pb_* and hist_* entries, the lane and accumulator queues) are
# mapped to one register word per entry before the coarse passes. Left to the coarse memory passes, memory_share
# merges the writes of neighbouring entries into wide ports and the words come out as groups of entries:
# pb_start[0..7] of 12 bits became pb_start[0] and pb_start[1] of 48 bits, so that sign-off's rtl check paired
# pb_start[1][0..11] with the RTL's entry 1 where it holds entry 4, and could not prove the registers behind them.
# Mapped here, every register bit keeps the RTL's entry and bit index in its name.
memory_collect
memory_map
opt_clean
set arrays_left [tee -q -s result.string select -list t:\$mem* t:\$memrd* t:\$memwr*]
if {[llength $arrays_left] != 0} {
  error "register arrays left unmapped: $arrays_left"
}

# REGISTERS OF THEIR OWN
# Every register of the RTL stays a flop of its own. The opt passes merge flops that share their inputs, such as
# run_label's op_seen with runs_wr_en and op_seen_label with the low bits of runs_wr_data, or bit 0 of an area and of
# its triple. Sign-off's rtl check pairs a merged flop with the RTL's registers while it is a plain flop but not once
# scan has swapped it for a scan flop, and then can't prove the registers that it feeds. The keep attribute stops
# the merge alone: enables, resets and constants are still folded and unread flops still removed. It is taken off
# once the flops are mapped.
yosys proc
setattr -set keep 1 -set ace_own_register 1 {t:$*dff*}
puts "Registers kept apart: [llength [tee -q -s result.string select -list a:ace_own_register]] flop cells"

# COARSE
# Flattening keeps modules marked keep_hierarchy, so the sorter comparators (xsort_cmp) stay whole for the ECO.
# Carry chains take Yosys's own lookahead map. The Kogge-Stone map cost 14,052 um2 of mapped area and 11,278 um2 at
# detailed placement, with worse setup slack there (adders-01).
# The dividers' radix-4 steps are kept too, so that ABC maps each step alone and keeps its comparator trees. In the
# flat netlist the area script relaxed them to the slowest cone of the design, and every step path came back as
# nand and o21ai chains (divider-02). They are flattened again after mapping.
setattr -mod -set keep_hierarchy 1 div_radix4_step$*
synth -flatten -run :fine

# slang gives each kept instance a module of its own (xsort_cmp$ace.u_xsort...). The copies are one module, so
# every instance is pointed back at a single module under the RTL's name. Each copy must first be proven equal to
# the one kept, since a parameter can make copies differ that share a name.
set merged {}
foreach module [tee -q -s result.string select -list-mod A:keep_hierarchy] {
  if {[string first \$ $module] < 0} continue
  set base [lindex [split $module \$] 0]
  if {$base ni $merged} {
    yosys rename $module $base
    lappend merged $base
  } else {
    equiv_make $base $module copy_check
    equiv_simple copy_check
    equiv_status -assert copy_check
    delete copy_check
  }
  chtype -map \\$module \\$base
}
hierarchy -top $::env(DESIGN_NAME)
puts "Kept modules: [tee -q -s result.string select -list-mod A:keep_hierarchy]"
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# FINE
synth -top $::env(DESIGN_NAME) -run fine:
chformal -remove
delete t:\$print

# CLOCK GATES
# Wide enabled registers get a gate of their own, once the registers are single bits. Each inferred gate's test
# enable goes to scan_en, so that scan shifts through gated registers while capture and functional cycles keep the
# RTL's enable. On test_mode, the gates ran free in capture and sign-off's rtl check found the 3,478 registers
# behind them unequal to the RTL.
yosys cd $::env(DESIGN_NAME)

# run_label's close registers keep their enable as a multiplexer. The enable is the labeler's early close, about 7 ns
# deep at the slow corner, and a gate's enable must settle ahead of its clock pin, which the tree puts about 1 ns
# before the registers' (trial-03: -0.132 ns at that gate after the fix stage).
select -set close_regs w:u_run_label.close_label w:u_run_label.close_row %u w:u_run_label.close_mark %u %ci1 {t:$_DFFE_*} %i
set close_count [llength [tee -q -s result.string select -list @close_regs]]
puts "run_label close registers kept ungated: $close_count"
if {$close_count != 25} {
  error "expected the 25 enabled registers of run_label's close output, found $close_count"
}
dffunmap -ce-only @close_regs

clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_WIDTH)
set inferred 0
foreach gate [tee -q -s result.string select -list t:$::env(CLOCK_GATE_CELL)] {
  set name [string range $gate [expr {[string first / $gate] + 1}] end]
  if {[string index $name 0] ne "\$"} continue
  connect -port $name SCE scan_en
  incr inferred
}
yosys cd ..
puts "Inferred clock gates tied to scan_en: $inferred"

# REGISTER NAMES
# Registers are named after the nets that they drive, bit by bit, so that equivalence, the SDC and the ECO netlist
# difference find them. The opt after naming must not fold an enable back into a register. It folded the multiplexer
# of run_label's close registers and rebuilt them with numbered names, which differ from one synthesis to the next,
# so neither ECO of layout-01 could pair them with the base's.
splitnets
yosys rename -wire t:*DFF*
opt -nodffe -purge

# MAPPING
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
setattr -unset keep a:ace_own_register
setattr -unset ace_own_register a:ace_own_register
set kept [tee -q -s result.string select -list a:keep {t:sg13g2_*df*} %i]
if {[llength $kept] != 0} { error "flops still marked keep after mapping: [lrange $kept 0 4]" }
opt
setundef -zero
log_cmd abc {*}$abc_args

# Steps back into their dividers
setattr -mod -unset keep_hierarchy div_radix4_step
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
# Every register named after its net
select -assert-none t:sg13g2_*df* {n:$*} %i
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
