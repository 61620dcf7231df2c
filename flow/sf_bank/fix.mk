# last timing ECO of the bank, on the routed database of its first ECO (make bank-fix): the
# misses that sign-off found there are mended with few new wires, and the nets with markers
# are routed again

# margins as in the first round; the SRAM clock chains stay as that round left them (a floor
# that no input reaches), since a round that meets hold at every SRAM input in sign-off has no
# reason to route an SRAM's clock net again next to its pins
sf_bank.FIX_SETUP_MARGIN = 20
sf_bank.FIX_SIZE_MARGIN = 5

# no sizing or buffering for setup: on the 40 fF bank the first round's repair read +5.4 ps on the
# global routes of the nets that it changed and -19.2 ps once they were routed (bank-v3-eco-1), and
# this round's, sized to a 25 ps margin, read +18.4 ps and then -46.1 ps, because the write data's
# long nets came back from the router longer still (bank-v3-fix-1)
sf_bank.FIX_SETUP_MOVES = 0
sf_bank.FIX_HOLD_MARGIN = 6
sf_bank.FIX_SLEW_MARGIN = 5
sf_bank.FIX_CHAIN_SETUP_FLOOR = 1000000
sf_bank.FIX_KEEP_OUT = $(sf_bank.ECO_KEEP_OUT)
sf_bank.FIX_SETUP_CASE_ANALYSIS = $(sf_bank.ECO_SETUP_CASE_ANALYSIS)

# steps of the round's own, ahead of the repair: a net whose far loads come within 20 ps of the
# slew limit on their extracted wires gets a buffer among them (sign-off read 26 pins over the limit
# and -70.8 ps of setup through the far loads of the decode net net3464 after the first round of
# bank-v8, bank-v8-eco-1); the first round's skew step, which clocks a register that launches
# within 10 ps of a miss one tree level earlier (bank-eco-13's last miss, -3.2 ps, starts at
# read_tag[30], which was outside that margin in the first round); an SRAM whose write data miss
# setup is clocked one buffer later where its read paths and its inputs' hold have room; then
# delay cells in front of the pins under the hold margin. A repair that buffered that path instead
# sent its new nets round way 8's and way 9's corners at the mouth of the row gap, where they left
# markers. The step that moves registers from a far clock leaf to a nearer one
# (flow/sf_bank/eco_sinks.tcl) is left out: the first round of bank-v8 passed sign-off's clock
# checks without it, and its six moves of 40 to 45 um in bank-v8-fix-1 gave 4 clock pins over 60 ps
# of slew at TT and 3 hold misses after a moved register
sf_bank.FIX_SPLIT_SLEW = 300
sf_bank.FIX_SPLIT_BUFFER = BUFx6f_ASAP7_75t_SL
sf_bank.FIX_TCL = $(CURDIR)/flow/sf_bank/eco_split.tcl $(CURDIR)/flow/sf_bank/eco_skew.tcl \
  $(CURDIR)/flow/sf_bank/eco_ram_clock.tcl $(CURDIR)/flow/sf_bank/fix_hold.tcl

# route sessions as in the first round
sf_bank.FIX_EDGE_STRIP = $(sf_bank.ECO_EDGE_STRIP)
sf_bank.FIX_ROUTE_PASSES = $(sf_bank.ECO_ROUTE_PASSES)
sf_bank.FIX_ROUTE_ATTEMPTS = $(sf_bank.ECO_ROUTE_ATTEMPTS)
