Barcoo-SF integration
=====================

Barcoo-SF is one slice of the chip's mirrored snoop filter, delivered as a hard block of 325.944 x 308.88 um on ASAP7 with one clock of 1.125 GHz (889 ps) and one synchronous reset. The block is a top (``barcoo_sf``) that places one crossbar partition (``sf_xbar``, instance ``u_xbar``) across the middle of the die and four copies of the bank partition (``sf_bank``, instances ``u_bank0`` to ``u_bank3``) above and below it. The top routes signals up to M7, and M8 and M9 carry the power mesh that the chip's bumps feed. What the ports do is defined in :doc:`the interface specification <interface>`, and the architecture in :doc:`the specification <specification>`. This manual gives what chip integration needs to place, connect, time and power the block.

The block is not signed off. Of the second plan's levels only the bank is routed and signed off (run bank-v8-fix-3), so every figure in this manual that needs the final layout, except the bank's IR drop and share of SLVT cells, is given as a table row marked *not yet measured*, with the script that will measure it. The hand-off and its scripts were run on the first full pass's final databases, whose RTL and outline differ from this plan, and none of those figures is repeated here.

Views and corners
-----------------

``make handoff`` writes the views from each level's final database into ``build/handoff``, one folder a level, with a ``SHA256SUMS`` of every view. It fails when a view is missing, when a sign-off run of the level is missing or was made on another database, or when a measurement fails. It is also the last step of ``make signoff``.

=================================== ================================================================ =====================
View                                Content                                                          Corners and modes
=================================== ================================================================ =====================
``barcoo_sf/barcoo_sf.gds``         the top, with each partition's own final layout merged in        \-
``sf_bank/sf_bank.gds``,            each partition's final layout                                    \-
``sf_xbar/sf_xbar.gds``
``LEVEL/LEVEL.v``                   the gate-level netlist of each level, partitions as modules      \-
``LEVEL/LEVEL_SS.spef`` and so on   the sign-off extraction of each level                            SS, TT, FF
``LEVEL/LEVEL_func.sdc``,           each level's constraints, with the reference register of the     func, shift
``LEVEL/LEVEL_shift.sdc``           port delays taken from the final layout at SS
``sf_bank/sf_bank.lef``,            partition abstracts                                              \-
``sf_xbar/sf_xbar.lef``
``PARTITION_slow.lib``,             partition timing models                                          SS, TT, FF
``_typ.lib``, ``_fast.lib``
``LEVEL/LEVEL_pins.csv``            every signal pin with its direction, edge, layer and position    \-
``budgets.csv``                     the partitions' port budgets                                     func
``figures/``                        the measurements of the final layouts (see Measurements)         as stated there
=================================== ================================================================ =====================

The slow corner is SS at 0.63 V and 100 C, the fast corner FF at 0.77 V and 0 C, and the typical corner the kit's TT. Setup is signed off at SS and hold at SS and FF, with 5% OCV derates on cells and nets and extracted parasitics at every corner. The kit has one set of extraction rules, so the three SPEF files of a level hold the same extraction.

Each partition's timing model is written by ``scripts/abstract.sh`` in an OpenROAD session of its own for each corner, so that no corner's clock-to-output delays leak into another's. The session reads the final database, the flow's extraction and the partition's functional constraints with the driving cell taken off the clock input, because the model would otherwise add that cell's delay to every arc and the top would count it twice. Scan enable is left free, so that the models keep the shift arcs that the top's shift mode needs. The SRAM has a typical view only and is derated by 10% at every corner, so every figure that passes an SRAM is an estimate.

The SDC of each level is the committed constraint file with its sourced files copied in and each ``at_mean_arrival`` call replaced by the register that it picks on the final layout (``scripts/resolve_sdc.tcl``), so it reads without the sign-off's procedures.

Floorplan and pins
------------------

The outline and the partitions' places are derived in :doc:`the specification <specification>`, section Floorplan. They are as follows, in die coordinates.

=================================== ======================== ==================== ===================
Region                              Orientation              x (um)               y (um)
=================================== ======================== ==================== ===================
die                                 \-                       0 to 325.944         0 to 308.88
``u_bank0``                         R0                       0 to 159.192         188.73 to 308.88
``u_bank1``                         MY                       166.752 to 325.944   188.73 to 308.88
``u_bank2``                         MX                       0 to 159.192         0 to 120.15
``u_bank3``                         R180                     166.752 to 325.944   0 to 120.15
``u_xbar``                          R0                       9.792 to 315.648     124.224 to 184.512
sensor keep-out                     \-                       104.08 to 124.08     144.44 to 164.44
=================================== ======================== ==================== ===================

Ports 0 and 1 enter at the west edge and ports 2 and 3 at the east edge, on M4 and M6, along the crossbar's band. ``clk``, ``rst_n``, ``err_irq`` and the scan ports lie on the south edge, on M7, in the channel between ``u_bank2`` and ``u_bank3``. The pin order of every level, grouped by edge and link, is in :doc:`the pin order <pin_order>`, which ``make pin-order-doc`` writes from the final databases with ``scripts/pin_order.tcl``. The page names the databases that it was written from. The copy committed now was written from the first full pass's databases, whose outline and pins differ from this plan's, and ``make handoff`` writes it again.

=============================================== ================= ======================================
Figure                                          Required          Final layout
=============================================== ================= ======================================
bank utilization at floorplan                   53%               not yet measured (``scripts/layout_figures.tcl``)
crossbar utilization at floorplan               50%               not yet measured (``scripts/layout_figures.tcl``)
widest plain channel between partitions         at most 12 um     not yet measured (``scripts/layout_figures.tcl``)
=============================================== ================= ======================================

Utilization is the area of standard cells and taps, plus the macros in a bank, over the partition's core less the keep-out, at floorplan. The crossbar is planned at 40%, since its band is sized for the wiring that crosses it (see Known limits).

Ports and timing
----------------

Every port is synchronous to ``clk``. The functional budgets below are the chip's, and count from the mean clock arrival at the block's registers. Every input is timed with a BUFx4_ASAP7_75t_L as its driver and every output with 10 fF of load.

========================= ====== ======= =========== ============ ============ ===================================
Port                      Dir    Width   Edge        Input (ps)   Output (ps)  Function
========================= ====== ======= =========== ============ ============ ===================================
``clk``                   in     1       south       \-           \-           clock, 889 ps
``rst_n``                 in     1       south       0 to 355     \-           synchronous reset, active low
``reqN_valid``            in     1       west, east  0 to 355     \-           request flit valid, N = 0 to 3
``reqN_flit``             in     64      west, east  0 to 355     \-           request flit
``reqN_credit``           out    1       west, east  \-           0 to 355     request credit pulse
``rspN_valid``            out    1       west, east  \-           0 to 355     response flit valid
``rspN_flit``             out    40      west, east  \-           0 to 355     response flit
``rspN_credit``           in     1       west, east  0 to 355     \-           response credit pulse
``err_irq``               out    1       south       \-           0 to 490     error interrupt, level
``scan_en``               in     1       south       0 to 355     \-           scan shift enable, 7 ns before ``clk`` in shift (see Scan)
``scan_in``               in     8       south       0 to 355     \-           scan chain inputs
``scan_out``              out    8       south       \-           0 to 355     scan chain outputs
========================= ====== ======= =========== ============ ============ ===================================

The input and output columns give the minimum and maximum delays outside the block. ``err_irq`` has 490 ps because the chip's RAS controller is across the die. ``scan_en`` must be held low in functional use, and the functional mode times the block with it held at 0.

Clock
-----

The block has one clock port, ``clk``, and no asynchronous clock. The functional mode runs it at 889 ps and the shift mode at 10 ns, both with 27 ps of setup and 8 ps of hold uncertainty. The clock enters at the south edge, runs up the channel between ``u_bank2`` and ``u_bank3`` and is rooted just south of the crossbar. From there the top's tree drives each partition's clock pin and its own registers, so that every partition's registers (pin arrival plus the partition's own insertion) arrive together with the top's. Each partition carries its own tree. Clock buffers are LVT.

The insertion delay is the arrival at the registers' and SRAMs' clock pins from the ``clk`` port, late and on the rising edge, with the constraints' derates. ``scripts/clock_figures.sh`` measures it on the final netlists with the sign-off's extraction, for each partition alone and for the linked slice, in both modes at SS, TT and FF, and counts apart any sink to which a mode's constraints let no clock arrive.

======================================= ========= ==================================================
Figure                                  Corner    Final layout
======================================= ========= ==================================================
insertion delay at the top's ``clk``,   SS        not yet measured (``scripts/clock_figures.sh``)
mean over all sinks
insertion delay, earliest to latest     SS        not yet measured (``scripts/clock_figures.sh``)
sink (skew across levels)
insertion delay and skew                TT, FF    not yet measured (``scripts/clock_figures.sh``)
bank alone, from its ``clk`` pin        SS, FF    not yet measured (``scripts/clock_figures.sh``)
crossbar alone, from its ``clk`` pin    SS, FF    not yet measured (``scripts/clock_figures.sh``)
worst clock-tree slew                   TT        not yet measured (``scripts/clock_figures.sh``)
======================================= ========= ==================================================

The sign-off holds the slew at every register clock pin to 60 ps at TT, and the registers on port paths to within 44.5 ps (5% of the period) of their mean arrival at every corner. The block's constraints set no slew limit on clock paths. ``scripts/clock_figures.sh`` reads the slew at every pin of the tree, and fails ``make signoff`` where a constraint limits clock-path slew and a pin is over it.

Reset
-----

``rst_n`` is synchronous and active low and must be held low for at least 8 cycles. The top registers it twice and drives the partitions' resets from the second register, so the partitions enter and leave reset two edges after the pin. The port registers drop their outputs at the first edge at which ``rst_n`` is sampled low. While ``rst_n`` is low, ``reqN_credit``, ``rspN_valid`` and ``err_irq`` are low and no request is accepted, and from that first edge on no control output is unknown. A reset in the middle of traffic drops every request in flight without an answer. The mesh stops attached to the block must be reset with it, because the reset clears the port logic at both ends of every link. No flip-flop has an asynchronous reset.

Credits after reset
-------------------

Every credit count starts at zero. After reset each bank writes the all-zero word to every row of every way, which takes 256 cycles, and the block then returns 8 credits on each ``reqN_credit``, one pulse a cycle. The first request credit comes no earlier than 256 and no later than 300 cycles after the first edge at which ``rst_n`` is sampled high. The block counts response credits from that first edge, so a mesh stop may return its 8 credits on ``rspN_credit`` from the first cycle after reset. A flit sent without a credit is a protocol error.

Scan
----

The block is full scan with 8 chains, shifted at up to 100 MHz with ``scan_en`` high. The SRAMs are not accessed while ``scan_en`` is high, and the clock gates are open, so gated flops shift as well. Every scan flip-flop is an ASAP7 SDFH, which has only an inverting output, so a chain of odd length inverts the data that passes through it.

========== ============================ ============================================
Chain      Through                      Length and polarity
========== ============================ ============================================
0 to 3     ``u_bank0`` to ``u_bank3``   not yet measured (``scripts/scan_shift.sh``)
4, 5       ``u_xbar``                   not yet measured (``scripts/scan_shift.sh``)
6, 7       the top's own flip-flops     not yet measured (``scripts/scan_shift.sh``)
========== ============================ ============================================

The shift mode's constraints give every port 0 to 3,000 ps of the 10 ns period outside the block. ``scan_en`` is timed there like any other input, from its pin to the scan flip-flops' SE pins, the clock gates' test enables and the SRAMs' enables, while the functional mode holds it at 0. A tester may therefore change ``scan_en`` from a rising edge of ``clk`` up to 3 ns after it, and must allow at least 7 ns, the shift period less that budget, between the change at the pin and the next rising edge. The longest path measured needs 1.04 ns of the 7 ns: the top's buffered net takes 0.60 ns from the pin to ``u_bank0``'s ``scan_en`` pin, where the bank's timing model asks for 0.37 ns of setup, and the clock uncertainty and the model's clock insertion take the rest.

=================================== ================= ================= ====================
Level, placed                       Setup slack, SS   Hold slack, FF    Time needed after a
                                                                        change of ``scan_en``
=================================== ================= ================= ====================
top, with the partitions' models    +5,964 ps         +79 ps            1.04 ns
bank alone                          +6,583 ps         +50 ps            0.42 ns
crossbar alone                      +6,433 ps         +69 ps            0.57 ns
=================================== ================= ================= ====================

The figures were measured by ``make report LEVEL=LEVEL STAGE=3_place MODE=shift`` on the levels placed from commit 9cec0d3, the top with the models that ``scripts/abstract.sh`` wrote from the placed partitions. They rest on placement parasitics and ideal clocks, and the SRAM's typical-only view, so they are estimates until the routed levels are signed off.

Power
-----

The block has one supply domain, VDD and VSS, fed from the chip's bumps on the top's M9 straps.

============ =========================================== ================================================
Level        Layers                                      Supply pins and straps
============ =========================================== ================================================
bank         M1 and M2 rails, M3 and M5 straps           M5 straps 0.12 um wide, a VDD and a VSS strap
                                                         every 5.4 um, which are its supply pins
crossbar     M1 and M2 rails, M5 and M6 straps           M6 straps 0.288 um wide every 5.4 um, which are
                                                         its supply pins
top          rails and M5 straps in its own rows, M7     M8 straps 0.544 um wide every 1.08 um,
             straps over the crossbar, M8 and M9 mesh    alternating, and M9 straps 1.8 um wide,
                                                         80/11 um apart for each net
============ =========================================== ================================================

The bumps stand on a 40 um grid in alternate columns, VSS in the columns from x = 19.2 um and VDD in those from x = 59.2 um, in eight rows from y = 14.44 um, centred on the die. Three M9 straps of a net lie under each 16 um pad of that net. Via stacks join the M8 straps to the banks' M5 straps, and over the crossbar M7 straps join the crossbar's M6 straps to M8.

The static IR-drop limit of 3% of the supply on each rail is shared between the levels, since their drops add: 2.5% for the top, from the bumps to the partitions' pins, and 0.5% inside each partition. The SRAMs are taken at 4.5 mW each at full activity (estimate).

============================================ ========= ===================================================
Figure                                       Limit     Final layout
============================================ ========= ===================================================
static IR drop, top, VDD and VSS             2.5%      not yet measured (``signoff run``, ir)
static IR drop, bank, VDD and VSS            0.5%      0.273% (run bank-v8-fix-3, ``signoff run``, ir)
static IR drop, crossbar, VDD and VSS        0.5%      not yet measured (``signoff run``, ir)
============================================ ========= ===================================================

Sensor keep-out
---------------

The chip's thermal and process monitor needs a 20 x 20 um keep-out, centred 35% of the die width from the west edge and 50% of the die height from the south edge, where the table in Floorplan and pins places it. No cell and no routing on M1 to M6 is allowed inside it. It lies inside the crossbar, which carries it as a hard placement blockage and as routing obstructions on M1 to M6, and the top repeats both. Only the top's M7 wires and straps and the M8 and M9 mesh pass over it.

=============================================== ==================================================================
Figure                                          Final layout
=============================================== ==================================================================
position, and cells inside, in every level      not yet measured (``scripts/layout_figures.tcl``)
shapes on M1 to M6 inside, through the          not yet measured (``make check-keepout``)
merged GDS
=============================================== ==================================================================

Vt mix
------

SLVT cells may make up at most 35% of the cells. LVT is the base flavour for flip-flops and clock buffers. ``make check-slvt`` (``scripts/check_slvt.tcl``) counts the standard cells that have a signal pin, leaving out SRAMs, partitions, fill, decap and taps, and fails above the limit. Every ECO round stops its flavour swaps at the limit.

=============================================== ========= ===========================================
Share of SLVT cells                             Limit     Final layout
=============================================== ========= ===========================================
bank                                            35%       18.01% (run bank-v8-fix-3, ``make check-slvt``)
crossbar                                        35%       not yet measured (``make check-slvt``)
top, own cells                                  35%       not yet measured (``make check-slvt``)
slice, each bank counted four times             35%       not yet measured (``make check-slvt``)
=============================================== ========= ===========================================

Partition budgets
-----------------

Each partition is constrained at its own pins by budgets that split every boundary path between the two ends. ``budgets.csv`` lists each group of ports with its delays and the comment that the constraints give for it. The derivations are in :doc:`the bank's physical design <physical_bank>`, section Port budgets, and in :doc:`the crossbar and top physical design <physical_xbar_top>`, section Port budgets of the second plan. Minimum delays are 25 ps on a partition's inputs and -25 ps on its outputs.

=============================================================== ====== ============== ============== ===============
Ports                                                           Dir    Bank (ps)      Crossbar (ps)  Sum (ps)
=============================================================== ====== ============== ============== ===============
``cmd_valid``, ``cmd_kind``, ``cmd_row``, ``cmd_entry``         to     170            700            870
                                                                bank
every other ``cmd_*``                                           to     220            650            870
                                                                bank
``res_*``                                                       to     600            280            880
                                                                xbar
``mirror_in_data``, ``mirror_in_way``                           in     170            \-             \-
other ``mirror_in_*``                                           in     220            \-             \-
``mirror_out_*``                                                out    600            \-             \-
``offer_out_*``, ``failover_out_*``                             out    \-             650            \-
``offer_in_*``, ``failover_in_*``                               in     \-             450            \-
``cfg_*`` (bank), ``cfg_enable``, ``cfg_way_disable``,          in     500            300            \-
``cfg_rsp_*`` (crossbar)
``port_req_*``, ``port_rsp_credit`` (crossbar)                  in     \-             300            \-
``port_req_credit``, ``port_rsp_*``, ``cfg_req_*``, ``err_*``   out    \-             550            \-
``rst_n``, ``scan_en``, ``scan_in``                             in     250            300            \-
``scan_out``                                                    out    600            600            \-
=============================================================== ====== ============== ============== ===============

A sum adds the two budgets of one boundary path, as the documents named above derive them. The mirror link runs from a bank through the top's link register to the diagonal bank, and the offers and failover payloads leave the crossbar and return to it over the banks, so the top's own paths close those budgets. Each ``mirror_out_*`` pin is timed with 40 fF of load and each relay output with 60 fF, for the wire that the top gives them.

Latency and the longest route
-----------------------------

A lookup takes 10 cycles from the request port to the response port for every bank and every port, and a failover 18 to 20 cycles, without contention. Each step between two registers of the lookup is one cycle of wire, and the mirror link's register in the top is the slice's only wire station.

``scripts/lookup_route.sh`` finds each bank's route on the final netlists as the shortest chain of registers from a request port register through one of that bank's SRAMs to a response port register, since every lookup reads the SRAMs of its bank. It times the linked slice at SS with the sign-off's extraction and reports, for each step of the chain, the worst path between the registers that the chains hold at that step, with its routed wire length, its distance from cell to cell and its delay from the launching clock pin. The bank with the most routed wire is named the farthest. The chain must hold 10 registers, as the specification's lookup does.

======================================= ========= =====================================================
Bank                                    Cycles    Longest route, wire and delay at SS
======================================= ========= =====================================================
``u_bank0``                             10        not yet measured (``scripts/lookup_route.sh``)
``u_bank1``                             10        not yet measured (``scripts/lookup_route.sh``)
``u_bank2``                             10        not yet measured (``scripts/lookup_route.sh``)
``u_bank3``                             10        not yet measured (``scripts/lookup_route.sh``)
farthest bank                           \-        not yet measured (``scripts/lookup_route.sh``)
======================================= ========= =====================================================

Measurements
------------

``make handoff`` runs each measurement on the final layouts after the views, and fails if any of them fails. Each writes its figures into ``build/handoff/figures``.

================================= ================================================================ ===============================
Measurement                       Figures                                                          Fails when
================================= ================================================================ ===============================
``scripts/layout_figures.tcl``    utilization of each partition at floorplan and as built, SLVT    a database is missing, or a
                                  share of every level and of the slice, partition places,         cell stands in a keep-out
                                  channels and strips, keep-out position and obstruction layers
``scripts/clock_figures.sh``      insertion delay and skew by level and across levels, slew at     an input is missing, or a slew
                                  every clock-tree pin, for each mode at SS, TT and FF             exceeds a clock-path limit of
                                                                                                   the constraints
``scripts/lookup_route.sh``       each bank's lookup route, step by step, and the farthest bank    an input is missing, or no
                                                                                                   route is found through a
                                                                                                   bank's SRAMs
================================= ================================================================ ===============================

Each of them was seen to fail on bad inputs (``tests/handoff_bad.sh``).

Known limits and open items
---------------------------

- The block is not signed off; of the second plan's levels only the bank is routed and signed off. The open items of each level are listed in the sign-off's pending list, and every figure above that needs the final layout is not yet measured, except the bank's IR drop and share of SLVT cells (run bank-v8-fix-3).
- The crossbar starts at 40% utilization and not at 50%, because its band's height is set by the wiring that crosses it from west to east.
- The SRAM has a typical view only, so every timing figure through an SRAM and the partitions' slow and fast models are estimates.
- ``budgets.csv`` gives a group's derivation only where the constraints have a comment right above that group. The groups without one (the crossbar's ``res_*``, ``to_top`` and relay inputs, the bank's commands other than those to the SRAMs, ``scan_out``) are derived in the physical design documents named above.
- The hand-off and its measurements have been run only on the first full pass's databases.
