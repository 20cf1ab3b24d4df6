# ============================================================================
# mutant_miter.tcl
# Tracker miter of design against one mutant
# ============================================================================

yosys -import

set sources {
  rtl/tracker.sv
  rtl/tracker_seq.sv
  rtl/regfile.sv
  rtl/cmac.sv
  rtl/rsqrt.sv
  rtl/cov_round.sv
  rtl/clock_gate.sv
  tb/sg13g2_slgcp_1.sv
}

# The mutant reads the same list with its one changed file swapped in.
set mutant_folder $::env(MUTANT_FOLDER)
set mutated_sources {}
foreach source $sources {
  set copy [file join $mutant_folder [file tail $source]]
  if {[file exists $copy]} {
    lappend mutated_sources $copy
  } else {
    lappend mutated_sources $source
  }
}
if {$mutated_sources eq $sources} {
  error "mutant_miter: no mutated file in $mutant_folder"
}

# ----------------------------------------------------------------------------
# Design and mutant, each flattened at RANK 2
# ----------------------------------------------------------------------------

# The sequencer's and the tracker's own assertions are removed, as the draw
# reads the RTL without them. Registers without reset start at zero in both
# copies, as in the draw's own proofs.
foreach {side files} [list gold $sources gate $mutated_sources] {
  read_slang --no-implicit-memories -G RANK=2 --top tracker {*}$files
  hierarchy -top tracker
  yosys proc
  flatten
  chformal -remove
  memory
  setundef -zero -init
  opt_clean
  yosys rename tracker $side
  design -stash $side
}

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate

# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------

# Every listed signal must exist, so that a renamed net cannot drop out of
# the list unseen, and none may be an output of the tracker.
set names_file $::env(MUTANT_NAMES)
set names [split [string trim [read [open $names_file]]] "\n"]
foreach name $names {
  select -assert-min 1 gold/w:$name
  select -assert-min 1 gate/w:$name
  select -assert-none gold/o:$name
}

# Signals of the same name are matched, except those that the mutant is
# expected to change. Each matched pair becomes an assertion that the two
# are equal, and its loads in both copies read the design's value. Proving
# every assertion proves the match, the tracker's outputs included, in
# every cycle.
equiv_make -blacklist $names_file gold gate miter
hierarchy -top miter
select -assert-min 1 t:\$equiv
techmap -map formal/equiv_assert.il t:\$equiv
select -assert-none t:\$equiv
opt
opt_clean -purge

# The latches of the clock gates and the reset become logic on one global
# clock, which toggles freely, as do the reset and the scan enable.
clk2fflogic
setundef -zero -init
opt_clean -purge
select -assert-min 1 t:\$assert
stat
write_rtlil $::env(MUTANT_MODEL)
