# Barcoo-SF

Barcoo-SF is one slice of a server processor's mirrored snoop filter, built from SystemVerilog RTL to layout on the ASAP7 kit at 1.125 GHz (889 ps). Four credit-based request ports and four response ports connect it to the coherent mesh. A crossbar partition (`sf_xbar`) at the centre steers each request by an address hash to one of four bank partitions (`sf_bank`, placed four times), orders every entry update, and answers with the line's sharer vector. Each bank holds its own sets and a mirror copy of the diagonal bank's sets in ten 256x64 SRAMs, so an entry that fails its SEC-DED check is answered from the mirror and repaired.

<img src="runs/img/barcoo_sf_place.png" width="300" alt="placed top level: four banks around the crossbar">

The design is **not signed off**. The RTL, testbench, protocol models and constraints are complete, and every level has been placed; clock trees, routing and the sign-off runs of the layout are still open (see Status).

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Lookup latency, every bank | at most 10 cycles | 10 cycles | bench, test=latency |
| Failover latency | at most 20 cycles | 16 cycles | bench, test=failover |
| Sustained throughput, hashed addresses | at least 2.0 requests/cycle | 2.736 | bench, test=workload |
| Mutants caught (default draw) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | signoff coverage,mutants |
| Coverage | 90% lines and branches | 100% lines, 99.7% branches | signoff coverage,mutants |
| Bank setup at SS, placed | WNS at least -45 ps | +14.6 ps | runs: bank-place-4 |
| Bank hold at FF, placed | 0 | +15.5 ps | runs: bank-place-4 |
| Crossbar setup at SS, placed | WNS at least -45 ps | -237 ps | runs: xbar-place-2 |
| Die outline | about 1.1:1 | 290.3 x 336.2 um (0.86:1) | runs: top-place-1 |
| Crossbar cells | 40,000 planned (60,000 allowed) | about 80,000 | runs: xbar-place-2 |
| Routing, DRC, LVS, IR drop, sign-off timing | signoff | not run | |

Figures that rest on the SRAM model are estimates, since the kit's `fakeram_256x64` has a typical view only and is timed with a 10% derate.

## Status

Closed: the interface and specification, the protocol models (`make model`), the RTL of all three levels, the self-checking testbench with its reference model, coverage and mutants, the four-state reset check, the scan shift simulation, and placement of every level with the floorplan check.

Open, each listed in `signoff/pending`:

- The crossbar is about four times its first estimate, so the die is 0.86:1 instead of 1.1:1 and the crossbar misses its locked cell count. The banks are being reshaped to about 158 x 100 um, which gives a die of about 327 x 298 um.
- The crossbar misses setup after placement in the response buffers and the queue set compare.
- Clock trees, routing, GDS, flat timing, power and IR drop, DRC and LVS have not been run.
- A replaced line can be granted to a new owner before its old owner is invalidated (specification, Open items).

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
