Bank partition physical design
==============================

The bank partition ``sf_bank`` is hardened once and placed four times by the top (R0, MY, MX and R180). This document gives its outline, SRAM placement, pins, power grid and port budgets for the R0 view, with the derivation of each number. The build is ``make bank-synth``, ``make bank-floorplan`` and ``make bank-place``, and the settings are in ``flow/sf_bank/config.mk``.

Outline
-------

Utilization is the area of the standard cells, taps and SRAMs over the core area, measured on the floorplan database, after the scan flops have replaced the plain ones. The target is 53%. The core lies ten sites (0.54 um) and one row (0.27 um) inside the die, so that the outer rails stay inside it.

The height follows from the SRAM stack. The SRAM origins are held on a 2.16 um grid, the least common multiple of the 0.27 um row and the 0.048 um M4 track pitch, so that every SRAM edge lies on a row boundary and every SRAM pin on an M4 track. A 42 um SRAM then takes 43.2 um of the grid. The lower SRAM row starts at 21.6 um, the first grid line that leaves at least 20 um of logic band above the core edge (21.33 um). The upper row stands four grid steps (8.64 um) higher than the grid alone would put it, so that 9.84 um lie between the rows, 5.84 um of them rows outside the halos. This horizontal channel lets the read data of the upper ways and of the first two channels reach the match logic east of the lower row. Without it the only horizontal path ran below the lower row, since the SRAMs block M2 and M4 and the bank has no horizontal layer above them. Global routing after the clock tree gave these overflows, all over the SRAMs in the first case and all where the first two channels turn into the gap in the last.

=============================== ============================== ==============================
Rows apart (um)                  after 15 to 20 extra passes    final
=============================== ============================== ==============================
1.2                              16,206                         24,067
7.68                             380 to 540                     not done after 200 passes
9.84                             58 to 73                       28 after 118 passes
=============================== ============================== ==============================

The upper row thus starts at 73.44 um and ends at 115.44 um, the core ends at the next row boundary (115.56 um), and the die is 115.83 um high.

The width follows from the area and from the upper row. The first synthesis of the bank (``WAYS`` = 10) gave these figures.

======================================== ============ ===============
Item                                     Count        Area (um2)
======================================== ============ ===============
SRAMs, fakeram_256x64 (16.72 x 42 um)    10           7,022.4
standard cells at synthesis              7,724        1,110.9
of which flip-flops                      1,108        323.1
of which clock gates                     14           3.7
scan flops in place of plain ones        1,108        +80.8
taps and end caps                        2,518        73.4
total at the floorplan                                8,287.5
======================================== ============ ===============

At 53% the core would be 8,287.5 / 0.53 = 15,637 um2, and at 115.29 um of core height 135.6 um wide. That is narrower than the upper row of three facing pairs (136.384 um), so the row sets the width: the core is 2,544 sites (137.376 um) wide, which leaves 0.99 um east of the row, and the floorplan database measures 52.3%. With the margins the outline is 138.456 x 115.83 um. The plan's first outline of 140 x 104 um assumed 8 ways and 2,100 um2 of cells.

The control logic uses the area below the third pair, east of the lower row, and the band.

SRAM placement
--------------

``flow/sf_bank/floorplan.tcl`` finds the SRAMs by their master, sorts them by instance name, and places way 2p and way 2p + 1 of a row as a facing pair: the first is mirrored (MY) so that its pins face east, the second is in R0 with its pins facing west, and a 12 um channel lies between them. The pairs of a row abut back to back, and the upper row takes the odd pair when the way count is not a multiple of four. The macro halo is 2 um, which leaves 8 um of rows in each channel for the read registers and SEC-DED decoders of its two ways.

====== ========== ========== =============
Way    x (um)     y (um)     Orientation
====== ========== ========== =============
0      0.54       73.44      MY
1      29.268     73.44      R0
2      46.008     73.44      MY
3      74.736     73.44      R0
4      91.476     73.44      MY
5      120.204    73.44      R0
6      0.54       21.6       MY
7      29.268     21.6       R0
8      46.008     21.6       MY
9      74.736     21.6       R0
====== ========== ========== =============

Channel x positions follow from the SRAM width and the site grid (0.054 um), on which every origin is rounded up.

Pins
----

All signal pins lie on the south edge toward its east end, on M5, two tracks (0.096 um) apart. ``flow/sf_bank/pins.tcl`` gives each interface its own stretch of the edge, from west to east: the crossbar commands, then the clock, reset, scan and configuration pins, then the results and the scan output. A stretch is the pin count times the pitch, with a sixth more and four pitches added for the M5 supply straps that cross it. The flow then places each pin on a free track of its stretch, next to the logic that it serves.

=========================================================== ======= =========================
Interface                                                    Pins    x (um)
=========================================================== ======= =========================
``cmd_*``                                                    141     100.02 to 116.20
``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``cfg_*``      20      116.20 to 118.82
``res_*``, ``scan_out``                                      154     118.82 to 136.46
=========================================================== ======= =========================

The pins end 2 um from the east edge, so that in every copy they lie 2 to 38.5 um from the bank's edge nearest the die's vertical center line.

Power
-----

The supply is one domain (VDD, VSS). M1 and M2 carry the rails under every row (0.018 um wide at a 0.54 um pitch). M5 straps 0.12 um wide run north to south, a VDD and a VSS strap every 5.4 um, 26 of each, and are the partition's supply pins. They cross every SRAM, and a macro grid places the M4 to M5 vias onto the SRAMs' M4 supply bars (165 vias a net on each SRAM). The rails reach the straps through via stacks from M2 to M5.

Timing constraints
------------------

The constraints are ``flow/sf_bank/func.sdc`` for mode func (889 ps) and ``flow/sf_bank/shift.sdc`` for mode shift (10 ns). Both use 27 ps setup and 8 ps hold uncertainty, 5% early and late derates on cells and nets, a further 10% on the SRAM, whose Liberty is a typical view only, a BUFx4_ASAP7_75t_L driver on every input and 10 fF on every output. Mode func holds ``scan_en`` at 0 and mode shift at 1. Port delays count from the mean clock arrival at the bank's registers.

Port budgets
------------

Every bank output is driven by a register, and every input reaches a register or an SRAM pin in the same cycle. The crossbar drives ``cmd_*`` from registers and takes ``res_*`` into its response switch. The budgets below split each boundary path between the two partitions.

=============================================== ====== ========= ========= =========================
Ports                                            Dir    max (ps)  min (ps)  Bank's share (ps)
=============================================== ====== ========= ========= =========================
``cmd_*``                                        in     250       25        612 (pin to register or SRAM)
``rst_n``, ``scan_en``, ``scan_in``              in     250       25        612
``cfg_*``                                        in     500       25        362
``res_*``, ``scan_out``                          out    600       -25       262 (register to pin)
every port, mode shift                           both   3,000     25, -25
=============================================== ====== ========= ========= =========================

The bank's share is the period less the budget and the 27 ps setup uncertainty.

Inputs. On the sending side a path is a scan flip-flop's clock to output (SDFHx1 at SS into the 1 to 2 fF of a buffer, about 60 ps with the 5% derate), one output buffer (about 35 ps) and at most 40 um of wire across the 6 um channel (about 30 ps), about 125 ps in all. A 250 ps budget leaves the sender 223 ps after uncertainty. The bank's longest input path runs from ``cmd_row`` through the error-injection mask and the write-data gate to the write data of all ten SRAMs, which lie up to 140 um from the pins. As placed it takes 563 ps to the SRAM pin, and with the SRAM's 50 ps setup it uses the whole 612 ps share (0.6 ps short before timing repair). ``rst_n`` comes from the top's reset register and reaches the same SRAM pins through the command decode, so it has the same budget.

Configuration inputs come from the configuration block at the top's west end, up to about 150 um of wire away, and only load the injection registers in the bank (188 ps as placed). They get 500 ps.

Outputs. Each result register sits near the pins. Its clock to output and the buffers to the pin take 187 ps as placed (201 ps for ``scan_out``), within the bank's 262 ps. The crossbar gets 600 ps less its own uncertainty for the response switch and its buffers.

Minimum delays. The earliest a sending register can change its output is its clock to output at FF with the early derate (about 27 ps for SDFHx1), so inputs carry 25 ps as their minimum delay, and outputs -25 ps, which asks the bank for the same 25 ps.

Scan
----

Every DFFHQN flip-flop is replaced after the floorplan by the SDFH scan flip-flop of the same drive and Vt, with SE on ``scan_en`` (``flow/common/scan_swap.tcl``). After global placement ``flow/common/scan_stitch.tcl`` orders the flip-flops in 5 um bands from south to north, run alternately from the side of ``scan_in`` and back, and links them into one chain from ``scan_in`` to ``scan_out``. SDFH has only an inverting output, so the chain inverts the shifted data at every stage. The flow's own constraints leave ``scan_en`` free, so that its net is buffered and the shift paths get hold repair.

Clock tree
----------

The tree builder would put the SRAMs on a tree of their own with the clock gates, clocked apart from the registers. Their clock pins are therefore taken off the clock before the tree is built (``flow/common/cts_pre.tcl``). Afterward each SRAM is driven by a buffer of its own (BUFx6f_ASAP7_75t_L) beside its clock pin, fed from the nearest ungated net of the tree that clocks flip-flops or clock gates, and further buffers are added in front of it, five at most, until its clock arrives within 15 ps of the registers' mean arrival at the slow corner (``flow/common/cts_post.tcl``). The constraints are then read again, so that the port delays follow the built tree, before timing repair. Before routing, clock wires are estimated as M5 wires (``flow/common/rc.tcl``), since the tree is routed on M4 and M5.

Results
-------

The figures of each run, with the reports they come from, are kept in the run records of the bank.
