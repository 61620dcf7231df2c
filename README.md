# Barcoo-SF

Barcoo-SF is one slice of a server processor's mirrored snoop filter, built from SystemVerilog RTL to layout on the ASAP7 kit at 1.125 GHz (889 ps). Four credit-based request ports and four response ports connect it to the coherent mesh. A crossbar partition (`sf_xbar`) at the centre steers each request by an address hash to one of four bank partitions (`sf_bank`, placed four times), orders every entry update, and answers with the line's sharer vector. Each bank holds its own sets and a mirror copy of the diagonal bank's sets in ten 256x64 SRAMs, so an entry that fails its SEC-DED check is answered from the mirror and repaired.

<img src="runs/img/barcoo_sf_merged.png" width="420" alt="the first full pass: the routed top with the four banks' and the crossbar's own layouts merged in, SRAMs in blue, LVT cells in green, SLVT cells in red, the sensor keep-out in magenta">

The picture is the first full pass (top-eco-9 with bank-fix-3 and xbar-eco-8, `make picture`).

The design is **not signed off**. The RTL, testbench, protocol models and constraints are complete, and every level is routed to GDS. The top, built on the partitions' present views and closed by its timing ECO (top-eco-9), passes every check of its own (slack, clocks, slew, routing, DRC, LVS, power, IR drop and the function checks) and stays open only because its partitions do. The bank, closed by two timing ECO rounds inside `make signoff`, meets setup and hold and every other check but one: 1 router marker next to an SRAM's pins. The crossbar, on a band made taller for its wiring and closed by its timing ECO inside `make signoff`, passes its function, routing, slew, layout, LVS, power and IR checks and misses setup by 60 ps, hold by 6.5 ps on one endpoint and clock slew at TT (see Status).

## Targets and results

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

The bench, coverage and mutant figures were measured with the bench of commit 2d15a80 on the RTL of commit 12a5265, in one run of `signoff run --only lock,design,bench,coverage,mutants` for each level. Run bank-route-7 is the bank's build on the flow of commit 7428d30 (`make bank-finish NUM_CORES=4`); its routes and timing repeat bank-route-3 exactly. Run bank-eco-12 is `make bank-eco` on bank-route-7's database with the ECO scripts of commit cebbf1a (flavour swaps within the 20 ps margin, scan enable low for setup, the launching register of the misses clocked one tree level earlier), run in a second checkout of that commit and then moved to `build/sf_bank_eco`, where it was signed off. Run bank-eco-13 is `make bank-eco` on the same source with the ECO scripts of commit 5fd94b8 (every register launching within 10 ps of a miss clocked one tree level earlier, blockages on the spots of earlier route markers, six route sessions), run and moved the same way; the bank's first-round ECO inputs at the head are those of that commit. Run bank-fix-3, the bank's final layout, is `make bank-fix` on bank-eco-13 with the scripts of commit 9411c0c, run in a second checkout of that commit and then moved to `build/sf_bank_fix`; it repeats bank-fix-1 (commit 8562bd9) wire for wire, with the delay cells' supply pins joined. Run top-route-25 is the top's build (`make top-finish NUM_CORES=6`) against the views of bank-fix-1 and xbar-eco-8, which bank-fix-3's views equal, and top-eco-9 is `make top-eco` on it. Run xbar-route-2 is the crossbar's build on the flow of commit cb70a43 (`make xbar-finish NUM_CORES=10`). Run xbar-eco-7 is `make xbar-eco` on it with the ECO scripts and settings of commit f1e9b5d (flavour swaps for setup, no sizing, 8 threads), signed off in the committed configuration (`build/sf_xbar_eco`). Run top-eco-6 is `make top-eco` (ECO scripts of commit 4210043) on run top-route-22, the top's build from the floorplan (`make top-finish NUM_CORES=6`) against the views of bank-eco-11 and xbar-eco-7 (`make abstract LEVEL=sf_xbar NUM_CORES=6`). Run top-eco-7 is `make top-eco` on run top-route-23, the same build against the views of bank-eco-12 and xbar-eco-8. Run xbar-eco-8 is `make xbar-eco` with the ECO scripts of commit 4210043, run in a second checkout of that commit and then moved to `build/sf_xbar_eco`, where it was signed off. Run xbar-eco-9 is `make xbar-eco` with the ECO scripts of commit f109efe, run in a second checkout of that commit; it was not adopted, and the crossbar's ECO steps at the head are those of xbar-eco-8 (runs/sf_xbar_route.rst). Run xbar-place-10 is the crossbar's placement on the flow and RTL of commit 99f38f6. The sign-off figures of bank-fix-3, xbar-eco-8 and top-eco-9 are recorded in `runs/signoff.csv` (`signoff run ... --record`). Figures that rest on the SRAM model are estimates, since the kit's `fakeram_256x64` has a typical view only and is timed with a 10% derate.

## Status

The RTL is frozen at the RTL of commit 12a5265 (specification, RTL freeze), with the die outline derived from the first pass's measured areas in the specification (Floorplan). From here an RTL change needs a reason from a report, a review or a failing test, stated in its commit.

Closed: the interface and specification, the protocol models (`make model`), the RTL of all three levels, the self-checking testbench with its reference model, coverage and mutants, the four-state reset check, the scan shift simulation, placement of every level with the floorplan check, the bank's and the crossbar's routed layouts with their timing ECOs and sign-off runs (the bank passes every check but routing, and the crossbar passes function, equivalence, crossings, placement, grid, routing, slew, DRC, LVS, power and IR), and the top's routed layout with its GDS and timing ECO, which passes every check of its own: slack, clocks, electrical, routing, IR drop, DRC, LVS, power, placement, macros, grid, structure, crossings, equivalence, gate-level, constraint and parasitics.

Open, each listed in `signoff/pending` (the project's own figures under keys without a colon):

- The bank (bank-fix-3, its second timing ECO round in `make signoff`) meets setup by 0.25 ps and hold by 2.6 ps and passes every check but routing: it leaves 1 router marker where rerouted nets turn from M5 to M4 beside the east pin edge of way 9, in the mouth of the gap east of the east SRAM column. The first round (bank-eco-13) clocks the 17 registers that launch within 10 ps of a miss from the net above their leaf buffer, 26 to 31 ps earlier, and left -3.2 ps of setup and -4.6 ps of hold. The second round (`make bank-fix`) runs on that routed database: its skew step moved 7 more registers, `read_tag[30]` among them, and a delay cell went in front of each of 11 pins under the hold margin, where the hold repair had given up on `read_tag[12]/SI` because that net also carries a setup-critical path. Four kinds of fix have each left one to four markers at way 9's pins: strips along the SRAM edges during the route, kept nets and cells at the gap mouth, blockages on the spots of earlier markers, and via keep-outs along the SRAM edges, which the router crossed with cut shorts (bank-fix-2). From these runs, the markers look bound to the gap mouth's width, which an ECO cannot change; no floorplan change was tried (runs/sf_bank_route.rst).
- The crossbar (xbar-eco-8, its timing ECO in `make signoff`) misses setup by 59.6 ps at SS on 211 endpoints (TNS -2.56 ns), output setup by 21.6 ps on 10 outputs, hold by 6.5 ps at FF on one scan input, and the clock slew limit at TT on 45 pins (worst 75.4 ps); its port skew (37.8 ps at SS) is within the window. Before its ECO (xbar-route-2) it missed setup by 131.9 ps on 903 endpoints, slew on 186 pins, port skew by 54.0 ps and clock slew at TT on 148 pins, and had one router marker. The ECO repairs setup by flavour swaps alone, since sizing for setup sent more nets to the router than it closed in a working session (xbar-eco-5, xbar-eco-6). It moves registers far from their clock leaf to a nearer leaf of the same clock, which brought `g_bank[2].u_command.cmd_valid` into the port-skew window, splits the leaves over the slew limit, and times every net whose pins it changed on its global route. The ECO before (xbar-eco-7) timed those nets on their old extracted wires, which have no wire to the new pins, and missed hold by 18.3 ps on 20 endpoints and port skew by 60.3 ps (runs/sf_xbar_route.rst). After placement the crossbar missed by -250.7 ps on the 87.75 um band (xbar-place-10) and -131.8 ps on the exactly equivalent netlist of commit cece415 (xbar-place-8). Its grant cycle gathers all four port queues, which sit at both ends of the crossbar, into one grant, so the cycle is bound by the wire across about 200 um of the crossbar. Four attempts have missed the placed target: two restructures of the grant cycle, taking the address hash off the input path, placement regions by port side, and a third restructure in three versions (runs/sf_xbar_place.rst). The worst setup path after the ECO runs from a bank answer register through four distribution buffers with fanouts up to 63 into a response entry's clock gate, which is clocked about 120 ps before the register on the gates' branch of the tree. All 45 clock pins over the TT limit lie on six write-ordering leaves that took 2 to 7 registers in after their slew was read; an ECO that also split such leaves (xbar-eco-9) brought every clock pin under the TT limit (worst 52.6 ps) but read -79.5 ps of setup and -35.6 ps of hold on 239 endpoints, since the new group buffers on a parent net of the gates' tree made its leaves later, and was not adopted.
- The crossbar is about twice its planned cell count and misses its locked cell count. Its band is 113.4 um high instead of 87.75 um, for the horizontal tracks that its west-to-east wiring needs, so it stands at 40.6% utilization instead of the 50% that it started at, and the die is 310.4 x 340.5 um (0.91:1) instead of about 1.1:1 (runs: xbar-route-1, xbar-grt-3; doc/physical_xbar_top.rst).
- The top (top-eco-9, on the views of bank-fix-1, which bank-fix-3's equal, and xbar-eco-8) passes every check of its own in its full run and is open only on levels, since neither partition passes its own run. The top's timing ECO balances the leaves of the registers' tree first, with delay buffers behind the early leaves' buffers (34 in top-eco-9, which brought the leaves to 407.3 to 454.1 ps at SS); placed in front of the leaves, the buffers' new pins had no extracted wire to read, and the leaves came out later than balanced, which missed hold by 4.9 ps (top-eco-2). The signal nets with a few loads across the crossbar are guided straight over it on M7 (runs/barcoo_sf_place.rst, doc/physical_xbar_top.rst).
- Flat timing across the hierarchy (`make flat-timing` on top-eco-9, bank-fix-1 and xbar-eco-8, every netlist with its extracted parasitics) meets every path across partition pins, setup by 24.6 ps (from `scan_in[0]` into bank 0) and hold by 11.4 ps at FF. It reads -61.4 ps of setup at SS and -6.5 ps of hold at FF inside the crossbar, where the crossbar's own run reads -59.6 and -6.5 ps. On top-eco-6 it missed hold at SS by 5.1 ps from `scan_in[3]` into bank 3. There the port delays count from the register clocked nearest the mean arrival over the whole slice, a crossbar register 23.4 ps earlier than the top's own registers' mean (runs/barcoo_sf_place.rst).
- A replaced line can be granted to a new owner before its old owner is invalidated (specification, Open items).
- Mutants that survive change nothing that the slice's ports show. Whether a way's read register is also loaded in reset, or in every cycle, changes nothing, because its value is used only in the cycle after a read has loaded it. The lost resets of a request port's credit register and of `cfg_req_valid` in the crossbar leave a value from before the reset for one cycle, the crossbar's first cycle in reset, while the request port registers and the configuration block behind them are held in reset.

## Using the repository

Required tools: `signoff` (the project's sign-off command, installed on the machine), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout with its Python module, and `rumur` (Debian package) for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench with coverage and mutants at every level, the bank through placement, early sign-off of every level, the floorplan, flat-timing and keep-out checks on their bad inputs, and the four-state run |
| `make signoff` | every level rebuilt to GDS in order (bank and its two ECO rounds, its views, crossbar, its views, top and its ECO), then `signoff run` of each level and the project's own checks |
| `make model` | the two Murphi protocol models (outside CI) |
| `make bank-place`, `xbar-place`, `top-place` | a level through placement (`synth`, `floorplan`, `cts`, `route`, `finish` likewise) |
| `make bank-eco`, `top-eco`, `xbar-eco` | a level's timing ECO on its routed database, routing again only the nets it touches (each is part of `make signoff`; settings in `flow/LEVEL/eco.mk`) |
| `make bank-fix` | the bank's last ECO round, on the routed database of `make bank-eco` (part of `make signoff`; settings in `flow/sf_bank/fix.mk`) |
| `make abstract LEVEL=sf_bank` | a partition's LEF and one Liberty view per corner, each written in a session of its own |
| `make flat-timing` | the whole slice timed flat from every level's final netlist and extracted parasitics |
| `make check-keepout` | no cell and no M1 to M6 shape inside the sensor keep-out, on the final GDS of the crossbar and the top |
| `make report LEVEL=sf_bank STAGE=3_place MODE=func` | timing of a stage under a mode's constraints |
| `make scan LEVEL=sf_bank STAGE=3_place` | scan shift through every chain |
| `signoff run signoff/NAME.toml` | sign-off of one level (`sf_bank`, `sf_xbar`, `barcoo_sf`) |

Builds go to `build/`, which is not committed. A stage is rebuilt when the content of its own inputs changes (`scripts/stage_stamp.sh`), so a fresh checkout of an unchanged design reuses the databases in `build/`.

## The project's own checks

`signoff` judges the design. These scripts cover what it does not measure, and each was seen to fail on a bad input.

| Check | What it holds | Seen to fail on |
|---|---|---|
| `scripts/check_floorplan.tcl` | utilization, keep-out, pin sides and layers, SRAM and partition orientation, channels, routing layers, scan chains of a placed level | a crossbar database with one cell moved into the keep-out (`tests/cases/keepout_intruder.tcl`): `FAIL keepout: ... 1 cell(s) inside` |
| `scripts/check_keepout.py` | no cell and no M1 to M6 shape inside the keep-out on a level's final GDS, through the whole hierarchy | small layouts with an M3 rectangle or a cell inside, built at run time (`tests/check_keepout_bad.sh`) |
| `scripts/flat_timing.tcl` | setup and hold of the whole slice from the levels' netlists and each copy's parasitics, per mode and corner; no file missing and no driver unannotated | the bank with one net taken out of its parasitics (`tests/flat_timing_bad.sh`): `1 unannotated ... such as _12870_/Y` |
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
