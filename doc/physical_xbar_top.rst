Crossbar and top physical design
================================

The slice is built as a hierarchy of hard macros on ASAP7. The crossbar partition (``sf_xbar``) is placed once, in a band across the middle of the die, and the four bank partitions (``sf_bank``) sit above and below it, two on each side. The top (``barcoo_sf``) places the five partitions as abstracts, holds the port registers, the reset register and the configuration block in the strips beside the crossbar, and carries the power mesh and the sensor keep-out. Every size on this page follows from synthesis of the RTL and is derived again whenever the RTL grows or shrinks. The slice plan, in die coordinates, is kept in one place (``flow/barcoo_sf/plan.mk``) and read by the crossbar and by the top.

Slice floorplan
---------------

The slice plan, with the die, each partition's origin and orientation, the strips, the channels and the keep-out, is derived and given in :doc:`the specification <specification>`, section Floorplan. The east bank column's origin (166.752 um) is a multiple of 0.048 um, because a mirrored bank's M5 pins fall on the top's M5 tracks (0.048 um pitch, 0.012 um offset) only at such an origin. The crossbar origin is a multiple of 0.576 um in x and 0.192 um in y, so that its M3 to M7 tracks coincide with the top's. The die height and the upper bank row's origin are whole numbers of rows (1,144 and 699 rows of 0.27 um), and the die width is a whole number of sites.

Sensor keep-out
~~~~~~~~~~~~~~~

The keep-out is 20 x 20 um, centred 35% of the die width from the west edge and 50% of the die height from the south edge, and lies inside the crossbar. Both levels compute it from the die size and the crossbar origin, so a change of the plan moves it consistently.

In the crossbar the keep-out is a hard placement blockage and a routing obstruction on each of M1 to M6. The rows that cross it are cut into a west and an east part, so that no cell, tap, endcap or rail lands inside. The power grid generator treats the obstructions as blockages, so the M5 and M6 straps stop at its edges. The top repeats the placement blockage and the M1 to M6 obstructions. Only M7 straps and signal wires of the top, and the M8 and M9 mesh, pass over it.

Crossbar partition
------------------

Outline
~~~~~~~

Utilization is counted as standard cells and taps over the core area less the keep-out, at floorplan, after the scan flip-flops are in place. The specification starts the crossbar at 50%, and the first outline was sized that way: a band of 87.75 um, 53% with the present RTL. That band did not route. Its global route had no overflow with 10% of each layer held back, but detailed routing left 116,474 markers after the first pass and 51,707 after the second, at over an hour a pass, mostly end-of-line and short markers on M2 and M3 (run xbar-route-1).

The cause is the direction of the traffic. Ports 0 and 1 enter at the west end, ports 2 and 3 at the east end, and the four bank interfaces meet near the die's centre line, so nearly every flit, command and result crosses the band from west to east. ``scripts/net_cuts.tcl`` counts the nets whose pins lie on both sides of a vertical cut, and the horizontal tracks (M2, M4 and M6) that cross it. In the placed 87.75 um band up to 2,915 nets crossed one cut against 5,340 tracks (0.55), and 2,274 crossed the keep-out's cut against 4,092 (0.56, run xbar-place-10). The cell area hardly matters to that ratio, while each micrometre of band height adds about 64 tracks.

Two taller bands were therefore placed and routed globally from the same netlist, with the platform's derating of a quarter on every layer. Both routed without overflow:

======================================= ======================== ========================
Item                                    113.4 um band            122.04 um band
                                        (run xbar-grt-3)         (run xbar-grt-4)
======================================= ======================== ========================
utilization at floorplan                40.6%                    37.7%
worst cut ratio, placed                 0.38                     0.37
global route usage, M2, M4, total       58.1%, 52.1%, 43.8%      55.2%, 47.5%, 41.0%
setup after the global route's repair   -67.0 ps                 -56.2 ps
======================================= ======================== ========================

The two differ little, so the lower band was taken. The outline is then:

========================================= =================
Item                                      Value
========================================= =================
cells after synthesis                     86,463
flip-flops and clock gates                13,637
cells and taps at floorplan               89,690, 12,874 um2
outline                                   290.736 x 113.4 um
core (1.08 um inset on each side)         288.576 x 111.24 um
core less keep-out                        31,701 um2
utilization at floorplan                  40.6%
========================================= =================

The width leaves a strip of about 10 um at each end of the band for the top's own cells. The height is a whole number of rows (412 rows of 0.27 um in the core), and the width a multiple of 0.432 um, which is a common multiple of the site width and the M5 pitch. The placement density is 0.50, so that the cells spread nearly evenly over the band. The placer packs both ends of the band and leaves its middle sparser, where the nets that cross the band pass.

Layers and power
~~~~~~~~~~~~~~~~

Signals route on M2 to M6, and clock nets on M4 to M6. The grid has M1 and M2 rails on every row, M5 straps (0.12 um wide, 5.4 um pitch) and M6 straps (0.288 um wide, 5.4 um pitch). The M6 straps are the supply pins of the abstract, which the top reaches through M7 straps.

Pins
~~~~

Pins on the west and east edges use M4 and M6, and pins on the north and south edges use M5. Every bank interface pin is placed straight across the channel from the matching pin of the bank, whose pin placement is read from the bank's own placed database. Until the bank has placed its pins, each interface takes the span of the bank edge that the plan gives it, in the bank's own pin order, reversed for the mirrored banks 1 and 3.

=================================================== ========= ====== ==================================
Interface                                           Edge      Layer  Position (crossbar x or y, um)
=================================================== ========= ====== ==================================
port 0 requests and responses, configuration        west      M4 M6  above the keep-out's rows (y > 54.5)
port 1 requests and responses, error events         west      M4 M6  below the keep-out's rows (y < 33.5)
port 2 requests and responses                       east      M4 M6  upper half
port 3 requests and responses                       east      M4 M6  lower half
bank 0 commands and results                         north     M5     across from ``u_bank0`` (x 101.5 to 135.0)
bank 1 commands and results                         north     M5     across from ``u_bank1`` (x 155.8 to 189.3)
bank 2 commands and results                         south     M5     across from ``u_bank2`` (x 101.5 to 135.0)
bank 3 commands and results                         south     M5     across from ``u_bank3`` (x 155.8 to 189.3)
``clk``, ``rst_n``, ``scan_en``, ``scan_in``,        south     M5     facing the channel between the lower
``scan_out``                                                           banks (x 140.9 to 149.9)
=================================================== ========= ====== ==================================

All bank interface pins lie within 45 um of the die's vertical centre line. The flow places the pins once more after global placement, within the same regions and order.

Scan
~~~~

Every flip-flop is replaced by an SDFH scan flip-flop at floorplan, and the flip-flops are stitched into two chains, from ``scan_in[i]`` to ``scan_out[i]``, in placement order after global placement.

Port budgets
~~~~~~~~~~~~

Every crossbar output is driven by a flip-flop, and every input reaches a flip-flop within the same cycle. Each boundary path is therefore shared between the register-to-pin part in one partition and the pin-to-register part in the other, within the 862 ps that the 889 ps period leaves after 27 ps of setup uncertainty. A budget is written as the delay outside the crossbar, so that an output delay *O* and the receiving partition's input delay *I* on the same net must satisfy *O* + *I* >= 862 ps, with the channel's few picoseconds inside the margin.

===================================== ====== ============= ============ ================================================
Ports                                  Dir    -max (ps)     -min (ps)    Inside the crossbar
===================================== ====== ============= ============ ================================================
``cmd_*``                              out    580           -25          282 ps from the command register to the pin
``res_*``                              in     280           25           582 ps from the pin to the result registers
``port_req_*``, ``port_rsp_credit``,   in     300           25           562 ps to the queue entry, hash included
``cfg_enable``, ``cfg_way_disable``,
``cfg_rsp_*``
``port_rsp_*``, ``port_req_credit``,   out    550           -25          312 ps from the register to the pin
``cfg_req_*``, ``err_*``
``rst_n``, ``scan_en``, ``scan_in``    in     300           25           562 ps
``scan_out``                           out    600           -25          262 ps
===================================== ====== ============= ============ ================================================

The bank partition gives its command inputs an input delay of 300 ps and its result outputs an output delay of 600 ps, so the command path is 580 + 300 = 880 ps and the result path 600 + 280 = 880 ps, each 18 ps above 862 ps. The minimum delays pair up the same way: a -25 ps output delay on one side matches a 25 ps input delay on the other. In shift mode every port has 3,000 ps at a period of 10,000 ps. The 282 ps for a command output covers the clock-to-output delay of about 60 ps at the slow corner, an output buffer and up to 50 um of wire from a command register to the north or south edge.

Timing ECO
~~~~~~~~~~

The routed crossbar is closed by the scripted ECO of the other levels (``make xbar-eco``, settings in ``flow/sf_xbar/eco.mk``), which ``make signoff`` runs after ``xbar-finish``; the final database is ``build/sf_xbar_eco``, from which the crossbar's views for the top are written. Its repair differs from the bank's as follows:

- setup is repaired by flavour swaps alone, along every path within 20 ps of a miss and with scan enable low, since a swap keeps every wire; sizing and buffering for setup are skipped (``ECO_SETUP_MOVES = 0``), because each resized or inserted cell sends its nets and its neighbours' to the router, and on the crossbar's crowded M2 and M3 two thousand such nets did not finish routing in a working session;
- the cell at the router's marker against the keep-out's obstruction is moved clear of it (``eco_keepout.tcl``), and an input whose net reaches anything but a buffer gets one at its pin (``eco_ports.tcl``, ``scan_in[1]``);
- a register more than 40 um from its leaf buffer moves to the nearest leaf buffer of the same clock (the same net above the tree's buffers) that is at most half as far and whose registers are clocked within 10 ps of its own leaf's (``eco_clock.tcl``): the tree builder had hung ``g_bank[2].u_command.cmd_valid`` on a leaf 93 um to its west, whose wire made it the port registers' latest, 55 ps after their mean at SS (run xbar-route-2);
- each clock leaf with a register over 55 ps of slew at SS is then split into groups of at most 24 um, each on a buffer of the leaf's own cell driven from the leaf buffer's input, which holds the clock slew limit at TT (60 ps, where these pins read 93 to 98% of the slow corner's slew);
- the clock nets that these steps or the repair change are routed on M5 and M6;
- the slew and hold repairs run as at the bank, on 8 threads, with 10 ps of hold margin.

Every net whose pins an ECO step changes is timed on its global route until it is routed: the extracted parasitics are read back without those nets (``scripts/eco_spef.tcl``). In run xbar-eco-7 they were read back whole. The split's new buffers then hung on parent nets whose old extracted wires had no wire to the new pins, so the hold repair saw +6.0 ps where sign-off read -18.3 ps. The group buffer made for ``cmd_valid`` alone, at the register, pulled its parent net 130 um east, to 60.3 ps of port skew. The incremental route also put a write-ordering leaf's 80 um run on M4, where the tree's route had it on M6, and its registers' clock slew rose from under the limit to 94 ps at TT.

Crossbar partition of the second plan
-------------------------------------

The second plan's crossbar is a band of 305.856 x 60.288 um with its origin at die (9.792, 124.224) um, between the two bank rows (derived in the specification, section Floorplan). It started as a band of 309.312 x 48.0 um, which did not route (see Band capacity below). Its core is inset 1.08 um on each side and is 39.3% full at floorplan, with scan flip-flops and taps (run xbar-relay-place-12). The keep-out lies at crossbar x 94.288 to 114.288 um and y 20.216 to 40.216 um, and the floorplan script treats it as in the first plan, with its 4 um soft ring. The pins of ports 0 to 3, clock, reset and scan are placed as in the first plan.

Bank links
~~~~~~~~~~

Every bank pin lies on the bank's crossbar edge, and each crossbar pin stands straight across the channel from the matching bank pin, as read from the bank's own placed pins (see Pins above). The crossbar's scripts find every link pin, register and switch by query, so they follow the bank's pin order when it changes. Each bank's head answer for the ports whose switch stands across the middle crosses the band's middle once. The mirror link runs from a bank to the diagonal one through the top's link register and has no crossbar pins (see Relay ports below). In the runs named in this section it still passed through the crossbar, so every bit of it crossed the band's middle once, as the crossbar's input net or as its output net.

Placement
~~~~~~~~~

Global placement alone put the command registers and the mirror link registers in the middle of the band and spread each response switch and each bank's grant logic along the band, so that one path crossed the band up to five times. ``flow/sf_xbar/port_registers.tcl`` therefore fixes the following cells before global placement, which then draws the rest of the logic to them, and ``flow/sf_xbar/port_release.tcl`` releases them before the resizer, so that detailed placement legalizes them with the rest:

- every register that drives a ``cmd_*``, ``port_rsp_valid``, ``port_rsp_flit``, ``offer_out_*`` or ``failover_out_*`` pin, with the inverter and buffer between it and the pin, at its pin's x in the rows along the nearer long edge (``BANK_LINK_PORTS``), and up to run xbar-plan2-place-5 the mirror link registers beside their ``mirror_in_*`` pins as well;
- each bank's grant logic, the combinational cells on paths from the queues' offer registers to that bank's arbiter and command registers and on no other bank's paths, in a block of 30 um (``GRANT_SPAN``) inside the command registers, centred on the bank's command pins for the east banks and west of them for the west banks, whose pins have the keep-out between them and the band's middle;
- each response switch, its registers other than the output and take registers and the cells on paths from the head answers' valid and two bits to them, in a block of 16 um (``SWITCH_SPAN``) beside the midpoint between the two pairs of head answer pins, the switches of ports 0 and 1 west of it and those of ports 2 and 3 east of it, ports 0 and 2 in the band's upper half.

The blocks leave 60% of their cells' width free (``GRANT_SPREAD``), for the buffers of the repairs. Detailed placement ends with the same setup repair as the tree step (``flow/sf_xbar/place_repair.tcl``), so that the floorplan is judged with its paths sized. On the 60.288 um band it took the flow's worst setup slack from -24.7 to +0.3 ps with 12 changes, and the sign-off constraints then read -2.0 ps (run xbar-relay-place-8).

Three RTL changes serve the placement, and none changes the function. Each request queue registers the slice enable for itself, since one register next to the configuration pins reached the queues at the band's east end through 340 ps of wire ahead of the window logic. The response switch prepares from flip-flops whether each source may send one flit or two and which of each pair of sources the round robin serves first, so that a head answer's valid bit passes one eligibility gate and one blocking term for each other source. The switch also registers its take pulses (``cmd_answer_take``) apart from its taken flags, which hold the same values, so that the pulses can stand at the banks' pins.

Band capacity
~~~~~~~~~~~~~

The band's height does not hold its west-to-east wiring. A vertical cut of the 48.0 um band crosses 2,847 horizontal tracks (M2, M4 and M6), 2,135 after the platform's derating of a quarter, and the cut through the keep-out 1,598. As placed, 2,551 to 2,894 nets crossed the band's middle and 1,745 to 2,246 the keep-out's centre (``scripts/net_cuts.tcl``, in the run record Crossbar partition: placement of the second plan). The head answers of all four banks, the mirror links and the write-ordering tables' nets make up 1,860 to 1,970 of the nets at the middle in every placement. The global route overflowed on every placement tried, the one before the cells were fixed included, mostly on M2 and M4 at x 100 to 180 um, and its extra iterations did not reduce the overflow. The first plan's 113.4 um band routed globally at the same derating with 0.38 crossing nets per track at its worst cut, and its 87.75 um band, at 0.55, only with a lighter derating, while this band stands at 0.90 to 1.02 at its middle and 1.09 to 1.41 at the keep-out. The aspect and area goals leave the band no height to add, so the traffic that crosses it is cut instead (see Relay ports below).

Relay ports
~~~~~~~~~~~

The write-ordering tables' failover payloads, the mirror link and the queues' offers to the far banks make up, with the head answers, most of the nets that cross the band's middle and its keep-out (counted by function for run xbar-plan2-place-5 in :doc:`the specification <specification>`, section Floorplan). The banks route only to M5, so the top has M6 and M7 over them. The mirror link's registers therefore stand in the top, and the payloads of offers and failover reads for the far side leave the crossbar and come back through the top, which carries them over the banks on M6 (see :doc:`the partition interfaces <partitions>`, section Payloads carried by the top). The offers' valid bits, sets and sizes and the failover requests, entries, sets and bad ways stay in the band.

An offer travels over the bank row of the bank that it goes to, and a failover payload over the row of the table that sends it. The pins lie on the crossbar's north edge for the upper row and on its south edge for the lower row, on M5, within 50 um (``RELAY_SPAN``) of the edge's ends and beyond the bank interfaces. In each span the offers leave in the outer half, toward the die's edge, next to the queues at that end. The inner half, toward the arbiters, takes the offers for the bank on that side and the failover pins of the tables and command registers on that side.

=========================================================== ====== ======================
Pins                                                        Edge   Position (crossbar x,
                                                                   um)
=========================================================== ====== ======================
``offer_out_*`` slots 0 and 2 (ports 0 and 1 to bank 1)     north  1.0 to 26.0
``offer_in_*`` slots 4 and 6 (ports 2 and 3 to bank 0),     north  26.0 to 51.0
``failover_out_*`` slot 0, ``failover_in_*`` slot 1
``offer_in_*`` slots 0 and 2, ``failover_out_*`` slot 1,    north  258.312 to 283.312
``failover_in_*`` slot 0
``offer_out_*`` slots 4 and 6                               north  283.312 to 308.312
``offer_out_*`` slots 1 and 3 (ports 0 and 1 to bank 3)     south  1.0 to 26.0
``offer_in_*`` slots 5 and 7 (ports 2 and 3 to bank 2),     south  26.0 to 51.0
``failover_out_*`` slot 2, ``failover_in_*`` slot 3
``offer_in_*`` slots 1 and 3, ``failover_out_*`` slot 3,    south  258.312 to 283.312
``failover_in_*`` slot 2
``offer_out_*`` slots 5 and 7                               south  283.312 to 308.312
=========================================================== ====== ======================

A failover input crosses the band's height to its command register, which stands at the diagonal bank's pins, and crosses no vertical cut. The crossing counts and a global route of the band with these pins are not yet measured.

Port budgets of the second plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank links are budgeted in two groups. The bank's write path takes ``cmd_kind``, ``cmd_row``, ``cmd_entry``, ``mirror_in_data`` and ``mirror_in_way`` to the data, address and enable pins of its SRAMs, and ``cmd_valid`` to their enables, in its own cycle. Every other command and link input reaches only flip-flops in the bank. The crossbar's command registers stand beside their pins, and from the clock to the pin they take 130 to 160 ps at SS (the clock-to-output delay, the inverter behind the scan flip-flop's QN and an output buffer into 10 fF).

=============================================== ====== ========== ========== ======= ===================
Ports                                           Dir    Crossbar   Bank       Sum     Limits at the bank
                                                       -max (ps)  -max (ps)  (ps)
=============================================== ====== ========== ========== ======= ===================
``cmd_valid``, ``cmd_kind``, ``cmd_row``,       out    700        170        870     ``cmd_entry`` to the
``cmd_entry``                                                                        write data
every other ``cmd_*``                           out    650        220        870     ``cmd_answer_take`` to
                                                                                     the answer slots
``res_*``                                       in     280        600        880     \-
=============================================== ====== ========== ========== ======= ===================

The minimum delays stay at -25 ps on the crossbar's outputs and 25 ps on the bank's inputs. The command sums leave 8 ps above the 862 ps for the channel's 6 to 7 um of wire, and the results keep the 18 ps of the first plan. With the bank as placed on the second plan's RTL with 150 ps on every command input, ``cmd_entry`` has 35.4 ps of slack at 150 ps, so 15.4 ps at 170 ps, and ``cmd_answer_take``, the slowest of the other inputs (through the answer slots' shift to their flit registers), has 106.1 ps at 150 ps, so 36.1 ps at 220 ps. The next slowest of the other inputs, ``cmd_send_entry`` and the mirror link's valid, entry and failover bits, have 200 ps or more at 150 ps. Under the new budgets that placement keeps its worst slack of +15.1 ps, on a path inside the bank from an answer slot to ``res_answer_flit``.

The relay ports leave the crossbar and return to it, so both ends of each path are budgeted here.

======================================== ====== ========== ========== ==========================================
Ports                                    Dir    -max (ps)  -min (ps)  Inside the crossbar
======================================== ====== ========== ========== ==========================================
``offer_out_*``, ``failover_out_*``      out    650        -25        212 ps from the clock to the pin
``offer_in_*``, ``failover_in_*``        in     450        25         412 ps from the pin to the arbiter's or
                                                                      command register's input
======================================== ====== ========== ========== ==========================================

The top has 650 + 450 - 862 = 238 ps for its wire and buffers between the two pins of a slot, which stand 232 to 282 um apart along the edge. The 212 ps to leave cover an offer register's clock to output and an output buffer, and for ``failover_out_*`` the table's selection of its entry as well, since that output is not driven by a flip-flop directly. No run has measured these paths yet.

The bank keeps its budgets on the mirror link (inputs that arrive 170 ps after the clock on ``mirror_in_data`` and ``mirror_in_way`` and 220 ps on the rest of ``mirror_in_*``, and 600 ps left outside the bank after ``mirror_out_*``), and the top's link registers meet them in the top's flat timing. The bank's 600 ps budget lets the sending bank's output arrive up to 289 ps after the clock, which leaves 573 ps for the wire to the link register's input, and the register must reach the diagonal bank's data and way pins within 170 ps of its clock, so it stands beside them. That timing is not yet measured either.

Top
---

Placement and rows
~~~~~~~~~~~~~~~~~~

The top's core is the whole die. The partitions are placed as fixed macros at the plan's origins, and the rows are cut around them with a halo of 2 um at their west and east edges and 0.54 um (two rows) at their north and south edges, so that each channel of about 4 um keeps ten rows across the die. The top's own cells (about 1,660 cells with 574 flip-flops, and 447 port buffers) are placed in the two strips, the channels and the gap between the bank columns, and the mirror link's registers stand in the channels (see Link registers and relays below). The top routes signals on M2 to M7.

About 4% of the die is left for the top's cells, 4,050 um\ :sup:`2` of rows in strips and channels 3 to 8 um wide. Global placement runs at a density of 0.55 on a bin grid of 256 by 256 bins (1.29 x 1.20 um). The placer derives its grid from the average cell, 0.15 um\ :sup:`2` here, and chose 512 by 512. On that grid it diverged near 35% overflow (GPL-0305) at every density tried from 0.45 to 0.70 without its routability mode, even with the link cells, the channel rows or the relay and link nets taken out, and in its routability mode once the link nets were present. On 256 by 256 it converges in about 600 iterations (run top-relay-place-1).

Pins
~~~~

========================================= ======= ====== =============================================
Ports                                     Edge    Layer  Position (die, um)
========================================= ======= ====== =============================================
``req0_*``, ``rsp0_*``                    west    M4 M6  upper half of the band, y 157.8 to 206.4
``req1_*``, ``rsp1_*``                    west    M4 M6  lower half of the band, y 108.2 to 156.8
``req2_*``, ``rsp2_*``                    east    M4 M6  upper half of the band
``req3_*``, ``rsp3_*``                    east    M4 M6  lower half of the band
``err_irq``, ``clk``, ``rst_n``,          south   M7     channel between the lower banks,
``scan_en``, ``scan_in``, ``scan_out``                   x 150.7 to 159.7
========================================= ======= ====== =============================================

Pins on one layer stand at least four tracks apart (``PORT_PIN_TRACKS``). One track apart, the vias that leave neighbouring pins at the die's edge collided (73 of the 172 markers of run top-route-2).

The global router has one layer range for clock nets and one for all others. Over the crossbar only M7 is free to the top, and with the clocks on M4 to M7 it put the upper banks' clock trunk and the signal nets that cross the crossbar on M3 or M5 through the crossbar's obstruction (overflow), which the detailed router then took round by a strip or left with markers (runs top-route-4 and top-route-9). ``flow/barcoo_sf/route.tcl`` therefore sets the clock range to M6 and M7 for every global route of the stage, takes the leaf nets of the registers' tree out of it, and puts in it the signal nets that have pins both above and below the crossbar (717 in run top-relay-grt-1: the mirror link's 664 nets from the sending banks, and configuration outputs to all four banks, scan and reset nets). Each net gets its own kind back before the repair that follows. In run top-route-9, with about 20 such nets, the first global route then had no overflow, and the trunk and those nets crossed the crossbar on M7. With the mirror link's 664 nets in the top the clock range left them only M6 and M7 in the channels, where they overflowed after layer assignment (76,244 against 35,616 without it, runs top-final-grt-8 and -9), so the signal nets now keep the signal range. The router's own model needed three corrections for the top, since it copies the crossbar's M6 obstruction onto M7 when M7 is its top layer, and halves M6 over the banks and M7 over the crossbar for vias that the top never drops there: every global route of the stage raises the router's top layer to M8 at no capacity, raises M6 and M7 by half over the partitions, and derates M2, M4 and M6 by 60% in the channels' inner rows, where the nets with only M5 pins may use M6 alone (see the top's run record). The repair after global routing fixes slew, capacitance and setup, the last with scan enable held low as in the functional mode; antenna repair is skipped, since the kit has no antenna rules. Ahead of detailed routing, ``flow/barcoo_sf/guides.tcl`` widens the M7 guides of the nets that cross the crossbar by three routing columns on each side: the global router counted the tracks beside an M7 strap of the crossbar's grid as free, or left a repaired net on M3 through the crossbar, and the detailed router then kept that net's wire too close to the strap on every pass (runs top-route-13 to top-route-15). Signal nets with up to four loads, no port, a load on the far side of the crossbar from their driver and no pin beside the crossbar get the same straight M7 guide as the crossing clock nets (see Clock tree below): in run top-route-18 the global route took the upper banks' reset and a configuration net round by the west strip (345 um, 216 um of it on M6), and the reset missed setup into bank 1 by 11.7 ps. A net with a pin on the crossbar's west or east edge keeps its global route, since a guide from that pin to the column would run over the crossbar on M6 (run top-route-19). Detailed routing stops after 30 passes.

Link registers and relays
~~~~~~~~~~~~~~~~~~~~~~~~~

The top holds the mirror link's registers (``u_link``), 166 flip-flops for each bank's link and 664 in all. Only the valid bits are reset, from the same reset register as the partitions. Each link runs from a bank's ``mirror_out_*`` pins to its register and on to the diagonal bank's ``mirror_in_*`` pins, so one of its two nets crosses the band, and the top has only M7 over the crossbar. These nets come under the routing rule that puts nets across the crossbar on M6 and M7 (see Pins above), but not under the straight guides that were written for about 20 such nets, which would crowd the rows of their pins. ``flow/barcoo_sf/link_place.tcl`` fixes each bank's 166 registers, with the inverter after each, in the 4 um channel beside the ``mirror_in_*`` pins that they drive, before global placement. The relays' nets and the link's nets from the sending banks run over the partitions, where the top has no rows, so the top's repair leaves them alone. The crossbar's relay outputs are sized for their load (60 fF), and the banks' ``mirror_out_*`` drivers for theirs (40 fF) from commit 7f737c2 on, which no bank run has used yet (see below).

The relays are plain wires from each ``offer_out_*`` and ``failover_out_*`` pin of the crossbar to the pin of the same slot at the other end of the same edge (see Relay ports above): 408 nets for the offers and 216 for the failover payloads, 312 over each bank row. Over the banks the top routes horizontally on M6 only, and the power mesh's via stacks from M8 down to the banks' M5 straps land on M6 under the M8 straps (see Power below), so the relays take the M6 tracks between them. The top has no rows over the banks, so a relay's buffers can stand only in the channels and strips. The channel between the bank columns lies about halfway along every relay.

Each bank's 332 link cells take 7 of the channel's 10 rows over 42 um, beside its ``mirror_in_*`` pins (die x 69.7 to 111.7 um and 217.6 to 259.7 um). The sending bank's ``mirror_out_*`` drivers reach them through about 190 um of wire that crosses the band, and at placement 454 link register inputs read a slew of up to 425 ps at SS against the limit of 320 ps (run top-relay-place-1). The setup slack into the link registers is 337 ps there.

The global router of the route stage (FastRoute) gives the top no capacity on M7 over the crossbar: 40 link nets routed alone went round the crossbar through the end strips, and with the strips closed each gcell that they crossed over the crossbar showed a capacity of 0. In a trial global route of the whole placed top (run top-relay-grt-1) 469 of the 664 link nets went round through the strips and 193 crossed with overflow, at a median of 3.4 times their half-perimeter, for a total overflow of 237,787 (M6 142,547, M7 93,214). The router of ``global_route -use_cugr`` crosses the band on M7 (run top-relay-grt-2): 501 link nets cross, their wire falls from 390,000 to 204,000 um and the top's from 928,000 to 564,000 um, but 3,412 nets still overflow, chiefly on M6 over the banks. There the mesh's via stacks leave 0 to 3 of the 6.7 M6 tracks of each 0.57 um gcell after derating, which the relays (155,000 um of M6) and the link nets' horizontal runs (118,000 um) share. The relays run over their bank row on M6 with M7 jogs between rows, at a median of 1.8 times their half-perimeter. None crosses the crossbar in run top-relay-grt-1, and 21 cross the band and back on M7 in run top-relay-grt-2.

Power
~~~~~

VDD and VSS come from bumps on a 40 um grid, in alternate columns, VSS from x = 19.2 um and VDD from x = 59.2 um, in eight rows from y = 14.44 um, centred on the die. The top's mesh has M9 straps 1.8 um wide, 80/11 um apart for each net and alternating, so that three straps of a net lie under each 16 um pad of that net (two under the first VSS column, at the die's west end), and M8 straps 0.544 um wide every 1.08 um, alternating, so that every bank M5 strap meets an M8 strap of its net every 2.16 um. Via stacks join the M8 straps to the banks' M5 straps and to the top's own M5 straps where they cross. Over a bank, ``flow/barcoo_sf/pdn_post.tcl`` keeps them under every second M8 strap of each net over the SRAMs, every sixth over the logic band, and all within 2.2 um of the bank's middle, so that M6 has free rows for the relays and the link; the bank's own drop with its current fed at those stacks rose from 0.28% to 0.34% against its 0.5% share (run top-final-ir-1). The stacks' cuts stand 80 nm apart in both directions, and the M8 width keeps the stacks' M6 landing within the 640 nm that M6 allows across its direction. Over the crossbar, M7 straps (0.544 um wide, 11.4 um apart for each net, each centred in a column of the global router's 0.57 um grid) cross the crossbar's M6 straps and meet the M8 straps. In the strips, the top's own rows have M1 and M2 rails and M5 straps, stacked up to M8. The M6 to M7 vias use a cut pitch of 0.34 um along the strap and 0.08 um across it, and the M8 to M9 vias 0.114 um, to meet the via spacing rules.

The static drop at the top is dominated by the two top layers, since sign-off takes each bank's current at its pins and the mesh carries it from the bumps: with one M9 strap 16 um apart under each pad, half of the 24.8 mV of run top-route-10 fell on that strap between the pad and the bank's centre row. The sign-off bump points (``power.sources`` in ``signoff/barcoo_sf.toml``) are five points 4 um apart on each strap under a pad.

In the channels between the banks and the crossbar, the partitions' M5 pins face each other and the wires between them run straight across on M5. A top M5 strap among those pins left markers on the router's every pass (45 in run top-route-3, all M5 shorts and spacing at the strap positions), so ``flow/barcoo_sf/pdn_post.tcl`` takes off the strap pieces in those two channels that lie over a stretch of partition pins, 1 um added each side, with their via stacks (50 pieces). The pieces outside the stretches join the channels' rails to the M8 mesh. The top's core is its die, so the first and last rows would have their outer rails on the die's edge, half outside it, where the grid cannot reach them; those two rows are left out of the floorplan.

Scan
~~~~

The top's eight chains are ``scan_in[0]`` to ``scan_in[3]`` through the banks, ``scan_in[4]`` and ``scan_in[5]`` through the crossbar, and ``scan_in[6]`` and ``scan_in[7]`` through the top's own flip-flops, which are stitched in placement order.

Clock tree
~~~~~~~~~~

The partitions carry their own trees, and their views give the insertion from the clock pin to their registers: at SS about 250 ps in a bank and 340 ps in the crossbar. The top's tree must clock the top's registers at about the same time as the crossbar's registers, since nearly all of the top's paths run to or from the crossbar, and must clock the partitions' pins early by their insertion.

The tree builder does not do this. Given the partitions as macro sinks, it clocked the crossbar's pin about 150 ps after the banks' pins, through an unbuffered segment of 160 ps, so that every result bus from a bank to the crossbar missed hold by up to 91 ps at FF (1,035 endpoints) and hold repair ran out of buffers. The partitions' clock pins are therefore held off the tree (``CTS_HELD_MACROS``), the tree is built for the top's 599 registers alone, and ``flow/barcoo_sf/cts_post.tcl`` then:

#. connects the crossbar's and the lower banks' clock pins to the clock port through one BUFx16f each, placed halfway along the route,
#. connects the upper banks' clock pins through a trunk, because the top can cross the crossbar only on M7: one BUFx16f in the gap between the lower banks, 3 um below the crossbar, drives one M7 wire straight over the crossbar to a BUFx16f for each upper bank in the gap between the upper banks, 3 um above it, where no partition pin stands,
#. brings every partition's registers (pin arrival plus the insertion that its slow view gives) within 10 ps of the latest, with BUFx6f buffers in front of the early branches,
#. moves the registers' tree behind a chain of buffers at its root, the partitions' branches staying on the port, and lengthens the chain until the registers' mean arrival reaches the crossbar's pin arrival plus the crossbar's insertion from its view,
#. joins the crossbar's reset pin to the root of the reset's buffer tree (see Reset below),
#. repairs timing with the SDC read again after ``set clock_tree_built 1``, with the HB delay cells freed for hold.

The registers' tree is built with leaf clusters of at most 20 um and 20 sinks (``CTS_CLUSTER_DIAMETER``, ``CTS_CLUSTER_SIZE``). With the stock 50 um, one leaf along the channel above the crossbar took 127 ps at FF and clocked a configuration register 110 ps after its neighbour (run top-route-10).

The tree's estimate counts on straight wires, and the routes must follow it. Global routing runs with the clock nets on M6 and M7 (see Routing above), and ``flow/barcoo_sf/guides.tcl`` guides every clock net whose driver and loads lie on opposite sides of the crossbar, the trunk and the root of the registers' tree, straight over the crossbar on M7 in the free routing column nearest its driver, ahead of detailed routing. Routed round the crossbar, an upper bank's clock wire ran about 340 um on M4 and arrived 149 ps after its buffer at FF (run top-route-8); the trunk went round by the east strip in runs top-route-9 and top-route-16 (about 400 um, hold misses from the crossbar into the upper banks at FF), and the registers' root wire took 172 ps at SS in run top-route-17.

The tree's leaves are balanced once more on the routed top, in its timing ECO (see Timing ECO below). The upper levels of the registers' tree run from the channel above the crossbar down the strips, and their routes differ from the tree's estimate by up to 120 um, so the leaves came out from -63 to +44 ps around the registers' mean arrival at SS (run top-route-19), against a port-skew window of 44.5 ps. ``flow/barcoo_sf/eco_clock.tcl`` measures every leaf's mean arrival on the extracted wires at SS and puts a BUFx4f behind the leaf buffer of each leaf that is more than 50 ps earlier than the latest, round by round. The buffer takes over the leaf's net with its registers, so the parent net keeps its pins and its extracted wires, and the leaf's short net is estimated from placement until it is routed. A buffer in front of the leaf, on the parent net, left the parent's extracted wires without the new pin, which the timer then read with no wire, and the leaves came out up to 48 ps later than balanced (run top-eco-3).

Reset
~~~~~

The reset registers and the inverters and buffers between them and the reset's fan-out are fixed in the channel below the crossbar, next to the crossbar's ``rst_n`` pin, before global placement (``flow/barcoo_sf/reset_place.tcl``). The crossbar's reset meets a setup time of 259 ps inside the crossbar, from its own reset fan-out, while the top's own registers have the whole cycle for theirs. Placed by wire length, the registers went to the west strip among the registers that they reset, and the path into the crossbar missed by 222.7 ps (run top-route-9). After the clock tree, the crossbar's ``rst_n`` is joined to the last of the fixed cells, since the placement repair had put it at the end of a chain of buffers towards the strips.

Timing ECO
~~~~~~~~~~

The routed top is closed by the same scripted ECO as the bank (``make top-eco``, settings in ``flow/barcoo_sf/eco.mk``), which ``make signoff`` runs after ``top-finish``. It reads the routed database and its extracted parasitics, holds scan enable low as sign-off does in the functional mode, balances the leaves of the registers' tree, repairs slew, setup and hold on the extracted wires, legalizes only the new and changed cells, and routes again only the nets that it touched. Nets on partition pins are repaired like any other net, and no blockage is laid along the partitions' edges. The final database is ``build/barcoo_sf_eco``.

Timing constraints
~~~~~~~~~~~~~~~~~~

Request inputs and response credits have an input delay of 355 ps, and response outputs and request credits an output delay of 355 ps, with minimum delays of 0. ``err_irq`` has 490 ps. ``rst_n`` and the scan ports carry the request budget in the functional mode, and every port has 3,000 ps in shift mode. Every input is driven by a BUFx4_ASAP7_75t_L and every output drives 10 fF. Port delays count from the mean clock arrival at the registers.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` holds a placed database of a level to the plan and to that level's flow settings. It prints one line per item and exits with 1 when an item fails. A database from before the chains are stitched fails the scan item.

============== ===================================================================================
Item           Passes when
============== ===================================================================================
utilization    cells, taps and macros over the core less the keep-out, at floorplan, are within
               2 points of 53% (bank) or 41% (crossbar)
keepout        a hard placement blockage and an obstruction on each of M1 to M6 cover the keep-out,
               no cell overlaps it, no supply or pin shape on M1 to M6 enters it, and at the top the
               crossbar sits at its planned origin
pins           every signal pin lies on its planned edge, on a layer of that edge's direction; the
               crossbar's bank pins lie within 70 um of the die's vertical centre line
layers         ``MAX_ROUTING_LAYER`` is M5 (bank), M6 (crossbar) or M7 (top), and no pin lies above it
macros         every SRAM of a bank faces a partner across a channel of at most 12 um; the top's
               partitions are fixed in their planned orientations
channels       the gap between each partition and its nearest neighbour to the east and to the north
               is at most 12 um (top)
scan           every flip-flop is a scan flip-flop, and each ``scan_in[i]`` reaches ``scan_out[i]``
               through flip-flops or partitions, with every scan flip-flop on exactly one chain
============== ===================================================================================

It runs as ``CHECK_LEVEL=sf_xbar CHECK_DB=build/sf_xbar/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl``. It reads the routed signal wires of no database, and a database that has them fails the keep-out item.
