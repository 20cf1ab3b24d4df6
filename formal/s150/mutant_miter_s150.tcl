# ============================================================================
# mutant_miter_s150.tcl
# Speed grade tracker miter of design against one mutant
# ============================================================================

yosys -import

set sources {
  rtl/s150/tracker_s150.sv
  rtl/s150/tracker_seq_s150.sv
  rtl/s150/regfile_s150.sv
  rtl/s150/cmac_s150.sv
  rtl/rsqrt.sv
  rtl/cov_round.sv
  rtl/clock_gate.sv
  tb/sg13g2_slgcp_1.sv
}

# The site as the draw names it: a selection of one cell, the draw's source
# line, and the Yosys mutation that the draw applies to one bit of a pin.
set site_cells  $::env(MUTANT_CELLS)
set site_source $::env(MUTANT_SOURCE)
set site_mode   $::env(MUTANT_MODE)
set site_port   $::env(MUTANT_PORT)
set site_bit    $::env(MUTANT_BIT)

# ----------------------------------------------------------------------------
# Design and mutant, each flattened at RANK 1
# ----------------------------------------------------------------------------

# The tracker's and the sequencer's own assertions are removed, as the draw
# reads the RTL without them. Registers without reset start at zero in both
# copies, as in the draw's own proofs.
foreach side {gold gate} {
  read_slang --no-implicit-memories -G RANK=1 --top tracker_s150 {*}$sources
  hierarchy -top tracker_s150
  yosys proc
  flatten
  chformal -remove
  memory

  # The draw names the site by line, so a site that moved or matches twice
  # must stop the proof rather than mutate something else. The mutation
  # comes before the start values are set, because an inverted register
  # output would otherwise keep the register's start value, which the SMT
  # model then cannot meet while the AIGER model drops it.
  if {$side eq "gate"} {
    select -assert-count 1 {*}$site_cells a:src=$site_source.* %i
    yosys rename -enumerate -pattern mutant_site_% {*}$site_cells a:src=$site_source.* %i
    select -assert-count 1 c:mutant_site_0
    mutate -mode $site_mode -module tracker_s150 -cell mutant_site_0 -port $site_port -portbit $site_bit
  }

  setundef -zero -init
  opt_clean
  yosys rename tracker_s150 $side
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
