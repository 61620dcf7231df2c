# Barcoo-SF

Barcoo-SF is one slice of a server processor's mirrored snoop filter, built from SystemVerilog RTL to layout on the ASAP7 kit at 1.125 GHz (889 ps). Four credit-based request ports and four response ports connect it to the coherent mesh. A crossbar partition (`sf_xbar`) at the centre steers each request by an address hash to one of four bank partitions (`sf_bank`, placed four times), orders every entry update and switches the answers to the response ports. Each bank holds its own sets and a mirror copy of the diagonal bank's sets in ten 256x64 SRAMs, so an entry that fails its SEC-DED check is answered from the mirror and repaired. A bank also keeps the words that it will write, the answers that wait for their port, and the lines that it has replaced until the home agent sends VICTIM_DONE.

<img src="runs/img/barcoo_sf_merged.png" width="420" alt="the first full pass: the routed top with the four banks' and the crossbar's own layouts merged in, SRAMs in blue, LVT cells in green, SLVT cells in red, the sensor keep-out in magenta">

The picture is the first full pass (top-eco-9 with bank-fix-3 and xbar-eco-8, `make picture`). Of the second plan only the bank is routed so far (runs/plan2_fixes.rst).

The design is **not signed off**. This checkout holds the **second plan**: the first full pass took every level to GDS and showed that its split could not reach the required outline (310.4 x 340.5 um, 0.91:1), so the banks now keep their own words, answers and victims, and the crossbar keeps only the ordering state, the switch and the link registers (specification, Hierarchy and names). The second plan's specification, interface, review, protocol models, RTL, testbench, constraints and floorplans are in place. The crossbar's band could not route at the outline until the mirror link's registers moved into the top and the payloads that cross the band were carried by the top over the banks, and the band took the height that narrower channels and shorter bank logic bands gave up. On that plan the bank on the present RTL is signed off (SIGNOFF PASS, bank-v8-fix-3); the crossbar meets timing after its tree but has no detailed route, and the top has not been placed on the present plan (see Status). The first pass's layouts and figures are those of commit 38c07f0 and are kept below for reference.

## Second plan: targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Lookup latency, every bank from every port | at most 10 cycles | 10 cycles | bench, test=latency |
| Failover latency, without contention | at most 20 cycles | 18 cycles, 18 to 20 behind reserved mirror writes | bench, test=failover |
| Sustained throughput, one request in four modifying by entry writes | at least 2.0 requests/cycle, under the 2.67 bound | 2.276 (6,809 completed requests, 1,702 entry writes; 24 retry answers and 172 VICTIM_DONE requests counted apart) | bench, test=workload |
| Primary before mirror under injected errors | no mirror row written ahead of its primary | met in every run of the white-box bench | extra bench, test=ordering,mirror and test=workload |
| Coverage, top | 90% lines and branches | 100% lines, 99.5% branches | signoff coverage |
| Mutants | the command's bars | met at every level: top 30 of 30 and 19 of 20 (all and control draws), bank 30 of 30 and 17 of 20, crossbar 30 of 30 and 20 of 20; the 4 survivors only hold a clock gate open or reload an unchanged value | signoff mutants per level |
| Protocol models | no error, each under 5 minutes | messages 21.5 M states in 114 s, pipeline 4.4 M states in 143 s, both broken copies fail | `make model` |
| Cells at synthesis | about 118,000 | 127,264: 4 banks of 19,620 (10 SRAMs each), crossbar 45,790, top 2,989 of its own with the mirror link's 664 registers | `make bank-synth`, `xbar-synth`, `top-netlist` |
| Die outline | at most 101,000 um2, aspect 1.05 to 1.15 | 325.944 x 308.88 um, 100,678 um2, 1.055 (planned in `flow/barcoo_sf/plan.mk`) | specification, Floorplan |
| Bank, crossbar utilization at floorplan | 53%, 50% | 51.9%; 39.3%, since the crossbar's band is set by the wiring that crosses it (listed in `signoff/pending`) | bank-v2-place-15, xbar-relay-place-12 |
| Nets that cross an SRAM column above the bank's logic band | 0 | 0 | bank-v2-place-15, `scripts/sram_cuts.tcl` |
| Bank setup at SS, placed | at least -45 ps | +7.4 ps (-79.7 ps before the answer slots were decoded from their flops) | bank-v2-place-15, bank-v2-place-9 |
| Bank global route | no overflow | 0 with M4 derated by a tenth on the RTL before the failover retry (bank-v4-grt-2: +23.1 ps setup, +11.4 ps hold on its wires; bank-v5); on the present RTL, with M4 derated by 0.05 and the SRAM clock chains fed at their channels' mouths, 0 after 15 extra iterations, and +20.0 ps setup and +10.0 ps hold after the repair (bank-v8-grt-1); with the chains hung on the tree's upper nets the repair took 1,603 setup and 476 hold endpoints and ended over capacity (bank-v6-grt-2, stopped) | bank-v4-grt-2, bank-v5-route-1, bank-v8-grt-1, bank-v6-grt-2 |
| Bank detailed route and sign-off | no marker, SIGNOFF PASS | SIGNOFF PASS on the present RTL after both ECO rounds: no router marker, setup +9.7 ps at SS, hold +6.5 ps at FF, port skew 42.9 ps at FF (limit 44.45), clock slew 42.2 ps at TT (limit 60), worst slew 300.8 ps (limit 320), IR 0.273%, 57.6 mW, DRC, LVS, equivalence, the RTL check and gatesim pass, SLVT 18.01% | bank-v8-fix-3 |
| Crossbar setup at SS, placed | at least -45 ps | -19.1 ps on the present RTL at 14 threads, -7.3 ps and hold +10.9 ps after the tree; +0.8 ps, and +5.5 ps after the tree, on the write-ordering table before its write-back change | xbar-wot-place-2, xbar-wot-cts-2, xbar-rsp-place-1, xbar-rsp-cts-1 |
| Crossbar global route | no overflow | 0 on the present RTL with M4 to M6 derated by 0.13, after 28 extra iterations, and -10.1 ps setup and +10.9 ps hold on its wires after the repair (xbar-wot-grt-2); with 0.15, 45 after 30 extra iterations, 29 of its 34 routing cells beside the west grant blocks (xbar-wot-grt-1); on the RTL before the write-ordering table's write-back change 0 in the flow's route after the tree on the 60.288 um band, with its repair and incremental routes, +1.9 ps setup and +10.4 ps hold on its wires (xbar-rsp-grt-1; 89 to 129 while the west grant blocks stood centred on their pins; 773 to 1,222 on the 57.984 um band; 198,185 on the first 48.0 um band) | xbar-wot-grt-2, xbar-wot-grt-1, xbar-rsp-grt-1, xbar-relay-grt-12, xbar-relay-grt-8a, xbar-relay-grt-6, xbar-plan2-place-5 |
| Top setup at SS, placed | at least -45 ps | -14.9 ps on its own paths, hold -0.5 ps, on the 57.984 um band's plan (the top has not been placed on the present plan) | top-final-place-1 |
| Top global route | no overflow | 16,105 after layer assignment in a trial route (524 in its first stage), on M6 over the banks and in the channel rows; 2 of 660 link nets round the die's ends | top-final-grt-13 |

The bench, coverage and mutant figures are those of `.ci/run` on a clean clone of commit 8666e66 (`signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants` at every level, with the bench's `test=no_mirror_victim`), and CI repeats them on every landing; the bank's also came out the same in its full sign-off run (bank-v8-fix-3). The bank's runs are `make bank-finish`, `make bank-eco` and `make bank-fix` (on 6 threads up to bank-v6, on 12 from bank-v8), with `signoff run signoff/sf_bank.toml`, the crossbar's `make xbar-place` and `make xbar-cts`, and the top's `make top-place` on the partitions' views (`scripts/abstract.sh` from their latest stage), each run's commit and settings in its record (runs/index.rst, runs/plan2_place.rst, runs/sf_bank_plan2.rst, runs/sf_xbar_plan2.rst). Timing at placement uses placement parasitics and ideal clocks. Figures that rest on the SRAM model are estimates, since the kit's `fakeram_256x64` has a typical view only and is timed with a 10% derate.

## Status

The bank of the second plan is signed off on the present RTL: `make bank-finish`, `make bank-eco` and `make bank-fix` at 12 threads on the RTL of commit 7c7ff53 with the flow of commit 627813c, and `signoff run signoff/sf_bank.toml` on the result (bank-v8-fix-3, runs/plan2_fixes.rst), whose figures `runs/signoff.csv` holds. Its last ECO round puts a buffer among the far loads of the one decode net that read over 300 ps of slew on the extracted wires (`flow/sf_bank/eco_split.tcl`) and clocks three SRAMs one buffer later; the port skew has used 42.9 of its 44.45 ps. The detailed route at 12 threads did not repeat exactly between two builds from the same commits (bank-v8-route-1 read -49.5 ps, bank-v8-route-2 -42.1 ps; a third build, bank-v8-route-3, repeated bank-v8-route-1 pass for pass), so a rebuild can end at other figures than these. `flow/sf_bank/eco_sinks.tcl` stays in the tree outside the flow; `make bank-fix` ran it up to commit 241cabc. The crossbar and the top are judged at global route, and their last finished layouts are those of the first full pass (commit 38c07f0), which carry neither the present RTL nor its plan. Open, each with its cause as read from the reports:

- The crossbar's first 48.0 um band did not route globally (198,185 overflow in a trial route, xbar-plan2-place-5): about one net crossed its middle for every horizontal track. The mirror link's registers therefore moved into the top as wire stations, and the payloads of the queues' offers and of the tables' failover reads to the far side leave the crossbar and return through the top, which routes them over the banks on M6 (doc/partitions.rst, Payloads carried by the top). That cut the middle's crossing nets from 2,894 to 1,538 and the overflow to 24,587 (xbar-relay-place-1). The rest lay where each side's grant logic, tables and queues meet, so the band took all the height the outline allows: channels of about 4 um, and banks one SRAM grid step shorter, which still route (bank-v2-grt-10). On the resulting 57.984 um band the flow's global route after the tree did not converge (773 to 1,222, xbar-relay-grt-6), while a 60.288 um band ended it at 28 (xbar-relay-grt-5). The bank columns then moved from 11.016 to 7.56 um apart, so that the band became 60.288 um on a 325.944 x 308.88 um die that still meets both goals. There the flow's global route after the tree held near 90 to 130 (xbar-relay-grt-8a, -11), all in a column 4 um wide at the middle of the west banks' command pins, where the grant logic, centred on the pins, drew the payloads that it selects from the west across the pins and back. With the west grant blocks moved west of their pins (where the keep-out hems them in), the registers of the response ports and relay outputs fixed at their pins, and M4 to M6 derated by 0.15, the crossbar places at -3.9 ps with the tree step's setup repair run at placement too, reads -8.6 ps and hold +10.4 ps after its tree, and routes globally with no overflow (xbar-relay-place-12, xbar-relay-cts-12, xbar-relay-grt-12). A trial detailed route of it (xbar-relay-route-12) went from 51,058 router markers after its first pass to 16,684 after its fifth and was stopped there. With the mended response switch the same settings place at +0.8 ps and meet timing on the global routes (+1.9 ps, hold +10.4 ps, xbar-rsp-grt-1), and the detailed route read 45,989, 22,987 and 21,991 markers after three passes of about 50 minutes, spread over M2 to M5, when it was stopped (xbar-rsp-route-1). Built again on the present RTL (the write-ordering table's write-back change) with the same settings, the flow's global route after the tree ended at 45 overflow after 30 extra iterations and 3 hours, 29 of its 34 cells beside the west grant blocks at x 40 to 50 um (xbar-wot-grt-1). With M4 to M6 derated by 0.13, the router's own advice, and at 14 threads, it places at -19.1 ps, reads -7.3 ps and hold +10.9 ps after its tree and routes globally with no overflow after 28 extra iterations, at -10.1 ps and hold +10.9 ps after the repair (xbar-wot-place-2, -cts-2, -grt-2). Its guides fill M2 to 63% of its tracks on average, a fifth of its routing cells over 90%, and M6 to 33%. The detailed route read 51,681, 27,215 and 27,156 markers after its first three passes, mostly on M2 to M4, and was killed for want of memory 5 minutes into its fourth pass, beside the bank's ECO route and a CI run (xbar-wot-route-2). Whether the band routes in detail is not known; four detailed routes of the second plan's crossbar were stopped with markers falling slowly over M2 to M5, and the crossbar is listed in `signoff/pending`.
- The top does not route yet. On the 57.984 um band's plan it places at -14.9 ps on its own paths (top-final-place-1), and its trial global route ends at 16,105 after layer assignment (top-final-grt-13), mostly on M6 over the banks and in the channel rows. Three faults of the global router's model were found and undone in the top's route settings: it copied the crossbar's M6 obstruction onto M7 when M7 was its top layer, so no link net crossed the crossbar, and it halved M6 over the banks and M7 over the crossbar for vias that the top never drops there. The mesh's via stacks over the banks are thinned within the banks' IR share. The link nets, driven by the banks' `mirror_out` drivers over 300 um with no buffer, read up to -563 ps on global-route wiring. The top has not been placed on the present plan.
- Not yet run for the second plan: a detailed route of the crossbar to its end, detailed routing of the top, their sign-off runs and ECO stages, flat timing, and scan shift on the crossbar's and the top's layouts. `signoff/pending` lists each level's state.
- Mutants that survive: at the top, an answer slot's clock gate held open (it only reloads empty slots); in the bank's draw, a victim release repeated while no request reaches the match stage, a write buffer entry's clock gate held open, and a free victim entry rewritten with the values it holds. None changes anything at the ports.
- The message model no longer holds CFG packets, the port 0 barrier or error injection, which the first plan's model checked (doc/protocol_models.rst).

## First full pass (commit 38c07f0)

These figures were measured on the first plan's RTL (commit 12a5265) and layouts, against the limits locked at that commit, and are recorded in the run records. They do not describe the present RTL. `runs/signoff.csv` holds them for the crossbar and the top; its bank rows are those of the second plan's bank on the present RTL (bank-v8-fix-3).

| Target | Limit | Result | Run |
|---|---|---|---|
| Lookup latency, every bank | at most 10 cycles | 10 cycles | bench, test=latency |
| Failover latency | at most 20 cycles | 16 cycles | bench, test=failover |
| Sustained throughput, hashed addresses | at least 2.0 requests/cycle | 2.736 | bench, test=workload |
| Mutants caught, top | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | signoff coverage,mutants, bench of commit 2d15a80 |
| Mutants caught, bank and crossbar draws | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 and 29 of 30, 19 of 20 | signoff coverage,mutants per level, bench of commit 2d15a80 |
| Coverage, every level | 90% lines and branches | 100% lines, 100% branches | signoff coverage,mutants, bench of commit 2d15a80 |
| Bank setup at SS, signed-off layout | 0 | +0.25 ps; -3.2 ps on 1 endpoint after the first ECO round | runs: bank-fix-3, bank-eco-13 |
| Bank hold at FF, signed-off layout | 0 | +2.6 ps; -4.6 ps on 1 scan input after the first ECO round | runs: bank-fix-3, bank-eco-13 |
| Bank slew, port skew | 320 ps, 44.5 ps | slew met; port skew 36.0 ps at SS | runs: bank-fix-3 |
| Bank static IR drop | 0.5% | 0.368% on VDD, 0.279% on VSS | runs: bank-fix-3 |
| Bank routing, DRC, LVS | clean | 1 marker next to an SRAM's pins, DRC clean, LVS pass | runs: bank-fix-3 |
| Bank power, sustained workload | reported | 51.8 mW | runs: bank-fix-3 |
| Crossbar setup at SS, placed | WNS at least -45 ps | -250.7 ps (TNS -55.4 ns) on the 87.75 um band; -131.8 ps on the exactly equivalent netlist of commit cece415 | runs: xbar-place-10, xbar-place-8 |
| Crossbar global route | no overflow, timing nearly met | no overflow at the platform's derating (43.8% of tracks); -67.0 ps setup, -8.1 ps hold after its repair | runs: xbar-grt-3 |
| Crossbar routing, DRC, LVS | clean | 0 markers, DRC pass, LVS pass | runs: xbar-eco-8 |
| Crossbar setup at SS, signed-off layout | 0 | -59.6 ps (211 endpoints, TNS -2.56 ns); -131.9 ps before the ECO | runs: xbar-eco-8, xbar-route-2 |
| Crossbar hold at FF, signed-off layout | 0 | -6.5 ps (1 endpoint); -0.01 ps before the ECO | runs: xbar-eco-8, xbar-route-2 |
| Crossbar slew, clocks | 320 ps, port skew 44.5 ps, clock slew 60 ps at TT | slew met; port skew 37.8 ps at SS; 45 clock pins over at TT (worst 75.4 ps) | runs: xbar-eco-8 |
| Crossbar static IR drop, power | 0.5% | 0.41% on VDD, 0.45% on VSS, 36.5 mW | runs: xbar-eco-8 |
| Top routing, DRC, LVS | clean | 0 markers, DRC pass, LVS pass | runs: top-eco-9 |
| Top setup at SS, routed | 0 | +33.5 ps | runs: top-eco-9 |
| Top hold at FF, routed | 0 | +11.5 ps | runs: top-eco-9 |
| Top slew | 320 ps | met | runs: top-eco-9 |
| Top port skew | 44.5 ps | 30.4 ps | runs: top-eco-9 |
| Top static IR drop, power | 2.5% | 2.20% on VDD, 2.42% on VSS, 246.8 mW | runs: top-eco-9 |
| Flat timing, final netlists and parasitics | 0 | -61.4 ps setup at SS and -6.5 ps hold at FF inside the crossbar; across partition pins setup +24.6 ps, hold +11.4 ps at FF | runs: top-eco-9 with bank-fix-1 and xbar-eco-8 |
| Die outline | about 1.1:1 | 310.4 x 340.5 um (0.91:1) | runs: xbar-grt-3 |
| Crossbar cells | 40,000 planned (60,000 allowed) | 74,842 at sign-off, buffers and ties aside | runs: xbar-eco-8 |

The first pass's bank closed by two stacked ECO rounds with one router marker left in the gap east of its SRAMs, and its port skew rose from 9.9 to 36.0 ps because the last round swapped its clock trunk to SLVT (runs/sf_bank_route.rst). Its crossbar missed setup by 59.6 ps, hold by 6.5 ps and the TT clock slew on 45 pins, and its top passed every check of its own. The ECO's flavour swaps now leave the clock tree alone.

## Using the repository

Required tools: `signoff` (the project's sign-off command, installed on the machine), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout with its Python module, and `rumur` (Debian package) for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench with coverage and mutants at every level, the bank through placement, early sign-off of every level, the floorplan and SLVT share of the placed bank, the flat-timing, SLVT and keep-out checks on their bad inputs, and the four-state run |
| `make signoff` | every level rebuilt to GDS in order (bank and its two ECO rounds, its views, crossbar, its views, top and its ECO), then `signoff run` of each level and the project's own checks; not yet run on the second plan, whose crossbar does not route |
| `make handoff` | the hand-off views of every level's final database in `build/handoff/`: GDS (the top's with the partitions merged), LEF and Liberty of the partitions, netlists, SPEF per corner, stand-alone SDC per mode, pin order and partition budgets; run so far on the first pass's databases only |
| `make handoff-route` | each bank's lookup route, register by register from the request port register through the crossbar and the bank and back to the response port register, with wire length and delay at SS per step on the final netlists and the sign-off's extraction, and the farthest bank named (part of `make handoff`) |
| `make model` | the two Murphi protocol models and their two broken copies (outside CI) |
| `make picture` | the top's final GDS with the partitions' own layouts merged in, as a small picture |
| `make bank-place`, `xbar-place`, `top-place` | a level through placement (`synth`, `floorplan`, `cts`, `route`, `finish` likewise) |
| `make bank-eco`, `top-eco`, `xbar-eco` | a level's timing ECO on its routed database, routing again only the nets it touches (each is part of `make signoff`; settings in `flow/LEVEL/eco.mk`) |
| `make bank-fix` | the bank's last ECO round, on the routed database of `make bank-eco` (part of `make signoff`; settings in `flow/sf_bank/fix.mk`) |
| `make abstract LEVEL=sf_bank` | a partition's LEF and one Liberty view per corner, each written in a session of its own |
| `make flat-timing` | the whole slice timed flat from every level's final netlist and extracted parasitics |
| `make check-keepout` | no cell and no M1 to M6 shape inside the sensor keep-out, on the final GDS of the crossbar and the top |
| `make check-slvt` | at most 35% of the cells in SLVT in every level's final database and in the slice (part of `make signoff`); `SLVT_DBS=sf_bank:build/sf_bank/3_place.odb` checks another database |
| `make report LEVEL=sf_bank STAGE=3_place MODE=func` | timing of a stage under a mode's constraints |
| `make scan LEVEL=sf_bank STAGE=3_place` | scan shift through every chain |
| `make grt-probe LEVEL=sf_bank` | global route of a level's tree database without the flow's repair, with timing on placement and on global-route parasitics (in `build/LEVEL_probe`) |
| `signoff run signoff/NAME.toml` | sign-off of one level (`sf_bank`, `sf_xbar`, `barcoo_sf`) |

Builds go to `build/`, which is not committed. Each level's stages run on a thread count fixed in the Makefile (bank 12, crossbar 14, top 6) and its ECO rounds on the one in its `eco.mk`, since placement and routing results depend on it; `NUM_CORES` sets only the analyses. A stage is rebuilt when the content of its own inputs changes (`scripts/stage_stamp.sh`), so a fresh checkout of an unchanged design reuses the databases in `build/`.

## The project's own checks

`signoff` judges the design. These scripts cover what it does not measure, and each was seen to fail on a bad input.

| Check | What it holds | Seen to fail on |
|---|---|---|
| `scripts/check_floorplan.tcl` | utilization, keep-out, pin sides and layers, SRAM and partition orientation, channels, routing layers, scan chains of a placed level | a crossbar database with one cell moved into the keep-out (`tests/cases/keepout_intruder.tcl`): `FAIL keepout: ... 1 cell(s) inside` |
| `scripts/check_keepout.py` | no cell and no M1 to M6 shape inside the keep-out on a level's final GDS, through the whole hierarchy | small layouts with an M3 rectangle or a cell inside, built at run time (`tests/check_keepout_bad.sh`) |
| `scripts/flat_timing.tcl` | setup and hold of the whole slice from the levels' netlists and each copy's parasitics, per mode and corner; no file missing and no driver unannotated | the bank with one net taken out of its parasitics (`tests/flat_timing_bad.sh`): `1 unannotated ... such as _12870_/Y` |
| `scripts/check_slvt.tcl` | at most 35% of the cells in SLVT, in each level's final database and in the slice with each bank counted four times; cells are the standard cells with a signal pin, so SRAMs, partitions, fill, decap and taps are left out. Every ECO round stops its flavour swaps at the same bound | small databases built at run time (`tests/check_slvt_bad.sh`): one SLVT inverter over the limit gives `FAIL slvt: over the 35% limit: sf_bank 38.10% (8 of 21)`, and a top at 40% of its own cells fails likewise; the placed bank, at 12.86%, fails at a limit of 12.85% |
| `scripts/scan_shift.sh` | every chain shifts a random stream from `scan_in` to `scan_out` at 10 ns with its traced length and polarity, and no flop is off a chain | a bank netlist with two scan inputs swapped (`tests/cases/scan_broken.sh`): the chain shortens to 533 flops and 575 flops are on no chain; the crossbar's netlist with one flop's SE tied low: chain 1 fails with 3,345 unknown bits |
| `tests/xcheck/run.sh` | no control output is unknown after reset, in four-state Icarus | a copy with the pending flag's reset removed: `err_irq` unknown from cycle 276 |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/` | the testbench, its reference model, and the Murphi models |
| `tests/` | the four-state check and the inputs that the project's own checks use |
| `flow/` | ORFS settings, constraints by mode, floorplan, power grid, scan and clock tree scripts per level |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits |
| `doc/` | specification, interface, partition ports, review table, protocol models, physical design notes |
| `runs/` | the runs table, run records and layout pictures |
| `scripts/` | CI, partition views, flat timing, the project's own checks, `make signoff` and stage reuse |
