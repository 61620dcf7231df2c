# Barcoo-SF

Barcoo-SF is one slice of a server processor's mirrored snoop filter, built from SystemVerilog RTL to layout on the ASAP7 kit at 1.125 GHz (889 ps). Four credit-based request ports and four response ports connect it to the coherent mesh. A crossbar partition (`sf_xbar`) at the centre steers each request by an address hash to one of four bank partitions (`sf_bank`, placed four times), orders every entry update, and answers with the line's sharer vector. Each bank holds its own sets and a mirror copy of the diagonal bank's sets in ten 256x64 SRAMs, so an entry that fails its SEC-DED check is answered from the mirror and repaired.

<img src="runs/img/barcoo_sf_place.png" width="300" alt="placed top level: four banks around the crossbar">

The design is **not signed off**. The RTL, testbench, protocol models and constraints are complete, and every level has been placed. The crossbar misses setup after placement, and clock trees, routing and the sign-off runs of the layout are still open (see Status).

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Lookup latency, every bank | at most 10 cycles | 10 cycles | bench, test=latency |
| Failover latency | at most 20 cycles | 16 cycles | bench, test=failover |
| Sustained throughput, hashed addresses | at least 2.0 requests/cycle | 2.736 | bench, test=workload |
| Mutants caught, top (default draw, and `--seed 2`) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 (29 of 30, 17 of 20) | signoff coverage,mutants |
| Mutants caught, bank and crossbar draws | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 and 26 of 30, 19 of 20 | signoff coverage,mutants per level |
| Coverage, every level | 90% lines and branches | 100% lines, 100% branches | signoff coverage,mutants |
| Bank setup at SS, placed | WNS at least -45 ps | +7.4 ps (-2.8 ps after the clock tree) | runs: bank-place-6 |
| Bank hold at FF, placed | 0 | +15.5 ps (+9.6 ps after the clock tree) | runs: bank-place-6 |
| Bank global route | no overflow | about 400, not converged | runs: bank-place-6 |
| Crossbar setup at SS, placed | WNS at least -45 ps | -191 ps (TNS -87 ns) | runs: xbar-place-3 |
| Crossbar hold at FF, placed | 0 | +14.7 ps | runs: xbar-place-3 |
| Die outline | about 1.1:1 | 310.4 x 314.6 um (0.99:1) | runs: xbar-place-3 |
| Top's own paths, placed | WNS at least -45 ps, hold 0 | -27 ps setup (reset pin to a port credit register), -0.5 ps hold | runs: top-place-2 |
| Crossbar cells | 40,000 planned (60,000 allowed) | 81,987 placed | runs: xbar-place-3 |
| Routing, DRC, LVS, IR drop, sign-off timing | signoff | not run | |

The bench, coverage and mutant figures were measured on the RTL of commit 7dccd5c with the bench of e7c81a7, the bank's placement on the flow of 7dccd5c, and the crossbar's and top's on that of 6be2512. Figures that rest on the SRAM model are estimates, since the kit's `fakeram_256x64` has a typical view only and is timed with a 10% derate.

## Status

Closed: the interface and specification, the protocol models (`make model`), the RTL of all three levels, the self-checking testbench with its reference model, coverage and mutants, the four-state reset check, the scan shift simulation, and placement of every level with the floorplan check.

Open, each listed in `signoff/pending` (the project's own figures under keys without a colon):

- The crossbar is about four times its first estimate and misses its locked cell count. To hold the die near its aspect ratio the banks were reshaped to 149.7 x 107.2 um (two rows of five SRAMs), which gives 0.99:1 instead of 1.1:1. A bank of 159 x 100.7 um, which would have given about 1.1:1, overflowed global routing by 19,633 (runs: bank-place-5).
- The crossbar misses setup after placement by 191 ps. Its worst paths run from the port 2 and 3 queues at the east end of the 290 um band to logic that all ports share, placed near the keep-out (runs/sf_xbar_place.rst).
- The bank's global route ends with about 400 overflow where its second SRAM channel turns into the gap between the SRAM rows.
- Clock trees (apart from the bank's, and the crossbar's, whose timing repair was stopped at -103 ps), routing, GDS, flat timing, power and IR drop, DRC and LVS have not been run.
- A replaced line can be granted to a new owner before its old owner is invalidated (specification, Open items).
- Mutants that survive: the reset term of each way's read-register clock gate and the lost resets of the request credit and `cfg_req_valid` registers change nothing that the ports show; a crossbar queue slot constant changes only slots without a bank; the lowest bad way of an uncorrectable event is hidden behind the failover event that the error log keeps first; the second-slot clear of a two-flit answer and, on the second top draw, the ERROR_FIRST priority between banks with corrected events in one cycle are not answered by a test yet.

## Using the repository

Required tools: `signoff` (the project's sign-off command, installed on the machine), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, and `rumur` (Debian package) for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench with coverage and mutants at every level, the bank through placement, early sign-off of every level, the floorplan check and the four-state run |
| `make model` | the two Murphi protocol models (outside CI) |
| `make bank-place`, `xbar-place`, `top-place` | a level through placement (`synth`, `floorplan`, `cts`, `route`, `finish` likewise) |
| `make report LEVEL=sf_bank STAGE=3_place MODE=func` | timing of a stage under a mode's constraints |
| `make scan LEVEL=sf_bank STAGE=3_place` | scan shift through every chain |
| `signoff run signoff/NAME.toml` | sign-off of one level (`sf_bank`, `sf_xbar`, `barcoo_sf`) |

Builds go to `build/`, which is not committed.

## The project's own checks

`signoff` judges the design. These scripts cover what it does not measure, and each was seen to fail on a bad input.

| Check | What it holds | Seen to fail on |
|---|---|---|
| `scripts/check_floorplan.tcl` | utilization, keep-out, pin sides and layers, SRAM and partition orientation, channels, routing layers, scan chains of a placed level | a crossbar database with one cell moved into the keep-out (`tests/cases/keepout_intruder.tcl`): `FAIL keepout: ... 1 cell(s) inside` |
| `scripts/scan_shift.sh` | every chain shifts a random stream from `scan_in` to `scan_out` at 10 ns with its traced length and polarity, and no flop is off a chain | a bank netlist with two scan inputs swapped (`tests/cases/scan_broken.sh`): the chain shortens to 533 flops and 575 flops are on no chain |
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
| `scripts/` | CI, the floorplan check, scan shift simulation and stage reuse |
