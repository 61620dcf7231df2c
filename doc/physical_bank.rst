Bank partition physical design
==============================

The bank partition ``sf_bank`` is hardened once and placed four times by the top (R0, MY, MX and R180). This document gives its outline, SRAM placement, pins, power grid and port budgets for the R0 view, with the derivation of each number. The build is ``make bank-synth``, ``make bank-floorplan``, ``make bank-place``, ``make bank-cts``, ``make bank-route`` and ``make bank-finish``. The settings are in ``flow/sf_bank/config.mk``, and those of the later stages in ``flow/sf_bank/place.mk``, ``cts.mk`` and ``route.mk``.

Floorplan of the second plan
----------------------------

The flow builds the floorplan of the second plan. The outline, SRAM placement, routing space and pins of the first pass are kept in the sections after this one, as built.

In the bank's R0 frame the south edge faces the crossbar, and so it does in every copy. The ten SRAMs stand upright in five columns of two against the north edge, and the logic band runs along the south edge under the whole block. Each column turns its pin edge to a vertical channel that runs from the north edge of the core down into the band. Columns 0 and 1 share one channel and columns 2 and 3 another, and column 4 faces the open side east of the block. Upright SRAMs (R0 and MY) have their read data pins at the foot of the pin edge, nearest the band. The read data run down the channels into the band, and the write data, row and enables come up from it, so no net crosses an SRAM column. Above the band the channels carry wiring only. The answer slots stand in a fence at the foot of the open side, directly above their pins, and the rest of the open side is wiring only as well.

====== ========== ========== ============= ============================
Way    x (um)     y (um)     Orientation   Pin edge faces
====== ========== ========== ============= ============================
0      0.54       77.76      MY            channel at 17.26 to 35.262
1      35.262     77.76      R0            channel at 17.26 to 35.262
2      52.002     77.76      MY            channel at 68.722 to 86.724
3      86.724     77.76      R0            channel at 68.722 to 86.724
4      103.464    77.76      MY            open side east of 120.184
5      0.54       34.56      MY            channel at 17.26 to 35.262
6      35.262     34.56      R0            channel at 17.26 to 35.262
7      52.002     34.56      MY            channel at 68.722 to 86.724
8      86.724     34.56      R0            channel at 68.722 to 86.724
9      103.464    34.56      MY            open side east of 120.184
====== ========== ========== ============= ============================

The sizes are derived as follows, for the second plan's 2,792.6 um\ :sup:`2` of standard cells and taps at floorplan.

======================= ===================================================================
Item                    Derivation
======================= ===================================================================
SRAM stack              two rows on the 2.16 um SRAM grid, 43.2 um apart: 85.2 um
logic band              set by the wiring that runs along it (below): the lower row starts
                        16 grid steps up, at 34.56 um, and the band is 34.29 um high
core height             the upper row ends at 119.76 um, and the core at the next row
                        boundary, 119.88 um: 119.61 um (443 rows)
core width              the first outline's 158.112 um (2,928 sites) is kept
utilization             (2,792.6 + 7,022.4) / (158.112 x 119.61) = 51.9%
die                     159.192 x 120.15 um, half an M5 pitch off the track grid
channel                 333 nets at the mouth (below), 18 um
open side               the rest of the width, 38.468 um
======================= ===================================================================

The band is the only place where a net can run east to west, because the SRAMs block M2 and M4 and the bank has no horizontal layer above them. On the first outline of the second plan (a 32.13 um band, 117.99 um die) global routing failed with an overflow of 7,832. Every net between the west channel and the logic east of it crossed columns 1 and 2 in the band, 526 and 605 nets against about 1,500 tracks on M2 and M4, while the band held all 2,820 um\ :sup:`2` of cells (55%), and the router sent the rest over the SRAMs. The answer slots (four ports of four slots), whose heads feed 332 pins, were spread along the whole band. Four changes answer this, and with them the bank routes globally without overflow after the clock tree (run record of the second plan's netlist).

* The answer slots, 696 registers and 4,066 gates (675 um\ :sup:`2`), stand in a fence on the open side, from the band's top edge up to the height at which they fill 40% of it (34.56 to 78.84 um, ``OPEN_SIDE_FILL``). Their inputs are the answer of the update stage and the failover answer of the mirror link, and their outputs the answer heads, so only the nets through the fence's foot (about 1,100) join them to the band. The head registers (slots 0 and 1 of each port) and the gates that serve them alone fill the fence's lowest rows (34.56 to 55.08 um), since the answer outputs leave the bank 262 ps after the clock.
* The answer pins and their take inputs lie at the east end of the south edge, under the fence, so that the heads drop straight to their pins. The mirror link lies west of them and the results and commands further west, toward the band's centre, where the compares stand.
* The band is 2.16 um (one grid step) higher than its area needs, and global placement spreads the band's cells at a target density of 40% instead of packing them at the data flow's centre at 62%. The placer raises the target to the band's own average (42%), so the cells fill the band evenly from end to end. With the band at 32.13 um, global routing overflowed by 948 at the busiest cut (below), and keeping cells out of that cut only moved the overflow to the cuts on both sides of it.
* Global routing derates M4 by a fifth instead of the platform's quarter (``flow/sf_bank/route.tcl``), as it does M5, because M4 carries no cell pins in the band. Without it, 4 of overflow were left in one column of global routing cells just east of the east channel (x 87.8 um), where the band's busiest cut lies. The detailed route honoured it, with one marker left, a read data wire against way 8's edge (run bank-v2-route-1).

The fence is two exclusive placement regions, the heads below the rest. Its registers are found by name (``g_port*.u_slots.*``, the heads by their slot index) and its gates by their connections, because synthesis flattens the bank: a gate joins when all its loads are in the fence or are answer pins (a slot's input cone), or when its drivers are in the fence, are pins, or are gates fed by pins alone (the shift muxes, whose selects pick a decoded set by ``cmd_answer_take``). A gate that also serves the band stays in the band, and a gate whose loads are all head registers or answer pins joins the heads. Global placement counts every placement blockage inside each region it places, so with the blockages over the channels the fence had no room left. The flow therefore holds back the rows of the channels and of the open side above the fence during global placement, instead of the blockages, and puts rows and blockages back before the legalizer (``flow/sf_bank/open_side.tcl``, ``flow/sf_bank/channel_release.tcl``). The fence is lifted at the same point, so that clock and repair buffers, which join no group, are legalized where they are inserted.

With the slots spread over the whole fence, head registers stood up to 76 um above their pins, and the worst answer output read -47.7 ps at placement against -7.6 ps with the heads in the lowest rows. Only the slots are fenced. With the victim table in the fence and the update stage in the band, the path from the victim table through the update to the slots crossed the fence's edge three times (-144.4 ps at placement). With the write buffer in the fence, the path from ``cmd_entry`` through the buffer's read mux to the SRAMs' write data and chip enables ran up into the fence and back (-65.6 ps). With the victim table, the update stage and every result register in the fence, its foot carried about 2,300 nets against 1,869 vertical tracks, and the band's east end overflowed.

The channel width is set by the nets that run in it. At its mouth a channel carries the read data of its four ways (256 nets), the write data, row and write enable (73 nets after synthesis), the chip enables and a few clock and scan nets, 333 nets in all as placed. An 18 um channel has 875 vertical tracks on M3 and M5, about 610 after the router's derating and the supply straps, so these nets take 55% of them. The rest is left for the turn into the band, where every net needs a via stack and a horizontal stub next to its neighbours, and for the hold buffers at the SRAM inputs.

=============================== ============== =========== ============== ============
Vertical cut of the band        under ways     First       Second plan,   Second plan,
                                               outline     first outline  as built
=============================== ============== =========== ============== ============
column 1                        1 and 6        190         526            343
column 2                        2 and 7        314         605            393
column 3                        3 and 8        145         455            477
column 4                        4 and 9        73          305            423
band tracks (M2 and M4)                        1,299       1,501          1,602
=============================== ============== =========== ============== ============

The counts as built are higher than with the band's cells packed at its centre (212 to 435), because the cells now reach both ends of the band, but the band's local wiring is spread over its whole length. On a 36.45 um band this took the overflow from 427 to 4 before the change to M4. Column 3 is the busiest cut, where the read data of the east channel's ways and the mirror link's inputs, whose pins lie right below it, pass toward the compares.

The write data, row and write enable each reach all ten SRAMs. A placement estimate draws such a net as one tree straight across the SRAM columns, which the router cannot follow, and timing-driven placement buffers it there. Before global placement, every net that reaches more than one SRAM therefore gets a buffer for each channel, which drives only that channel's SRAM pins (``flow/sf_bank/channel_feed.tcl``). The buffers of a channel stand in the rows just below its mouth, fixed through global placement and released to the legalizer and the repair after it (``flow/sf_bank/channel_release.tcl``). The rest of each net then lies in the band. The SRAMs' clock pins are left to the clock tree.

Every signal pin lies on the south edge, on M5, two tracks apart. The pins are grouped by link and found by their prefix. Each group's stretch is its pin count times the pitch, with a sixth more and four pitches for the M5 straps that cross it, and the row ends 2 um from the east edge.

======================================== ================================= ======= ===================
Group (west to east)                     Prefixes                          Pins    Stretch x (um)
======================================== ================================= ======= ===================
configuration and scan                   cfg, scan                         19      63.00 to 65.51
commands                                 cmd (without cmd_answer_take)     98      65.51 to 76.87
clock and reset                          clk, rst_n                        2       76.87 to 77.48
results                                  res (without res_answer)          30      77.48 to 81.22
mirror link, in                          mirror_in                         166     81.22 to 100.20
mirror link, out                         mirror_out                        166     100.20 to 119.18
answer heads and their take inputs       res_answer, cmd_answer_take       336     119.18 to 157.19
======================================== ================================= ======= ===================

The bank's height is set by the slice outline as well. On the 325.944 x 308.88 um die, whose area and aspect leave no height to add, the two rows of banks stand 308.88 - 2 x 120.15 = 68.58 um apart, which the crossbar's band and the channels beside it share. The band gave up one grid step (2.16 um) for that room, and a second step did not route. A narrower, taller bank at 53% was not taken. The overflow was horizontal wiring along the band, which a narrower bank does not relieve, since the same nets cross the same columns, and it would shorten the open side that holds the slots and widen the crossbar band.

Outline
-------

The bank is 149.688 x 107.19 um. Its core lies ten sites (0.54 um) and one row (0.27 um) inside the die, so that the outer rails stay inside it, and is 148.608 x 106.65 um (0.54 to 149.148 um in x, 0.27 to 106.92 um in y).

Utilization is the area of the standard cells, taps and SRAMs over the core area. The target is 53%. The cell area is taken from the bank as placed on its previous outline, with the current RTL, scan flip-flops, placement buffers and taps.

======================================== ============ ===============
Item                                     Count        Area (um2)
======================================== ============ ===============
SRAMs, fakeram_256x64 (16.72 x 42 um)    10           7,022.4
standard cells and taps as placed        10,984       1,373.7
of which taps and end caps               2,518
total                                                 8,396.1
core area at 53%                                      15,841.7
======================================== ============ ===============

The height follows from the SRAM stack and from the wiring that has to pass it. The SRAM origins are held on a 2.16 um grid, the least common multiple of the 0.27 um row and the 0.048 um M4 track pitch, so that every SRAM edge lies on a row boundary and every SRAM pin on an M4 track. The SRAMs block M2 and M4, and the bank has no horizontal layer above them. Every net between the channels and the control logic east of the SRAMs must therefore cross the east SRAM column (x 74.7 to 108.2 um, ways 3, 4, 8 and 9) in the gap between the SRAM rows or in the band below the lower row. As placed, 370 nets cross it (416 on a 100 um high core). At the derated capacity of M2 and M4, each micrometre of height carries about 30 horizontal tracks.

A 100 um high core (rows 9.84 um apart and a 6.21 um band, 16.05 um in all) does not route. Global routing after the clock tree found both the gap and the band full across the east column, and sent about 70 tracks' worth of nets across the SRAMs at every point of it, about 40 over the upper row and 30 over the lower row (run record of the bank, section on the reshaped outline). The rows now stand 14.16 um apart and the band is 8.37 um high, 22.53 um in all, about 190 tracks more.

The lower row starts at 8.64 um, four grid steps, and ends at 50.64 um. The upper row starts at 64.8 um and ends at 106.8 um, against the north edge of the core. The core ends at the next row boundary (106.92 um), so it is 106.65 um (395 rows) high, and the die is 107.19 um high.

The width follows from the area. At 106.65 um of height, 15,841.7 um2 needs 148.54 um, and the core is 2,752 sites (148.608 um) wide. With the margins the die is 149.688 um wide. That is 0.024 um, half an M5 pitch, off a whole number of M5 pitches, so that a mirrored copy (MY or R180) placed on the top's M5 track grid has its pins on that grid too. The floorplan database measures 52.6%, and the placed bank 53.2%.

A bank of this outline is taller and narrower than the 158 x 100 um that the same area would give at a 100 um height. The SRAM stack (84 um) and the 22.5 um that the wiring needs around it set the height.

SRAM placement
--------------

``flow/sf_bank/floorplan.tcl`` finds the SRAMs by their master, sorts them by instance name, and places the first half (rounded up) in the upper row and the rest in the lower row, both from the west edge of the core. In a row the SRAMs alternate. A mirrored SRAM (MY) has its pins facing east and is followed by the 12 um channel, and an unmirrored one (R0) has its pins facing west and is followed by the next SRAM back to back. Ways 0 and 1 and ways 2 and 3 of the upper row, and ways 5 and 6 and ways 7 and 8 of the lower row, are facing pairs. Ways 4 and 9 are single, mirrored, and face the control logic to their east. The macro halo is 2 um, which leaves 8 um of rows in each channel for the read registers and SEC-DED decoders of its two ways.

====== ========== ========== =============
Way    x (um)     y (um)     Orientation
====== ========== ========== =============
0      0.54       64.8       MY
1      29.268     64.8       R0
2      46.008     64.8       MY
3      74.736     64.8       R0
4      91.476     64.8       MY
5      0.54       8.64       MY
6      29.268     8.64       R0
7      46.008     8.64       MY
8      74.736     8.64       R0
9      91.476     8.64       MY
====== ========== ========== =============

Every origin is rounded up to the site grid (0.054 um). The SRAM block ends at 108.196 um, and the control logic takes the 41 um east of it over the full height, together with the band below the lower row.

Routing space
-------------

The SRAMs block every layer up to M4, and M2 and M4 are the only horizontal routing layers of the bank. Every net between the channels and the control logic therefore crosses the east SRAM column (ways 3, 4, 8 and 9, x 74.736 to 108.196 um) in the gap between the rows or in the band below the lower row. The gap and the band across that column are covered by soft placement blockages (y 50.64 to 64.8 um and 0.27 to 8.64 um), so that they carry wiring only. Global placement keeps every cell out of them, while the legalizer and the repair steps may still put a buffer there. Without them the placer put the read registers and much of the SEC-DED decoder of way 3 into the gap below that SRAM's pins, which face west into the second channel. Their nets then ran down the channel and back east into the gap, exactly where the read data of the channel's four ways turns east, and global routing did not converge at that turn.

The platform derates every routing layer by a quarter for global routing. M5 is derated by 15% only (``flow/sf_bank/route.tcl``). The wiring between the lower channels and the gap crosses the channel mouths vertically on M3 and M5, and M5 has no pins there, so the detailed router can use more of its tracks.

A net that joins a channel to the control logic at the height of an SRAM row cannot run straight east, and goes round through the gap or the band instead. The placement estimate draws it straight across the SRAMs. On the critical read paths the global routes carried about twice the wire capacitance of the estimate (23 against 10 fF for the last gate ahead of ``u_match.match_entry``), and the bank lost about 290 ps of setup slack between the clock tree and global routing. Global routing therefore assigns layers with the wire resistance in view (``ENABLE_RESISTANCE_AWARE``), since M4 and M5 have about 20 ohm/um and M2 and M3 36 to 46 ohm/um. With it, the repair after global routing closes setup at that stage, and without it the bank stayed about 100 ps short. Setup repair after the clock tree and after global routing works to a 30 ps margin (``SETUP_SLACK_MARGIN``), because detailed routing has come out slower than global routing, and slew repair to a 15% margin (``SLEW_MARGIN``). The repair after global routing times hold on the old routes of the nets that its own setup pass has changed, and these are routed again only after it, so a second hold repair follows on the new routes, with the port delays read again so that they count from the registers' mean on the global routes (``flow/sf_bank/route_hold.tcl``).

The detailed routes across the SRAM field are longer than the global routes: run bank-route-3 read +19.2 ps at global routing and -63.5 ps on its extracted wires. A repair on the extracted wires after detailed routing, in a session of its own ahead of the fill cells, with every signal wire taken off and routed again from the updated guides, brought setup to +10.2 ps and hold to -0.3 ps on those wires (run bank-route-6), but its second detailed route was slow to close: 45 markers after pass 45, in a knot of shorts at the east edge of the east SRAM column at the gap (x 108 to 110 um, y 49.5 to 51 um), and 14 after pass 47, at about 15 minutes a pass with 16 passes left. That step is therefore not in the flow. Routing only the nets that kept a marker, with the other wires in place, did not clear the marker at the west edge of way 8 in run bank-route-3, and a second detailed route in the routing session itself stopped on signal 11. The bank is therefore closed by a timing ECO on its routed database instead (``make bank-eco``, settings in ``flow/sf_bank/eco.mk``), which ``make signoff`` runs after ``bank-finish``. It swaps the cells of every path within 20 ps of a setup miss to SLVT first, with scan enable held low as sign-off's functional mode holds it, since a swap of flavour keeps the wires, shortens the SRAM clock chains where the write data miss hold, clocks every register that launches a path within 10 ps of a setup miss from the net above its leaf buffer when its own input has at least 100 ps of setup (``flow/sf_bank/eco_skew.tcl``; 17 registers, 26 to 31 ps earlier, in run bank-eco-13), repairs on the extracted wires, and routes again only the nets that it touched, in up to six sessions of 16 passes after which the nets with markers left are routed once more from their guides, with the tracks of earlier markers next to an SRAM blocked from the SRAM's edge to just past the marker. The nets through the mouth of the gap east of the east SRAM column and the nets on SRAM pins keep their wires and cells. A second round on that result (``make bank-fix``, settings in ``flow/sf_bank/fix.mk``) mends the last misses with few new wires: it splits each net of nine or more pins whose far loads read over 300 ps of slew on the extracted wires, putting a buffer at the far group's load nearest the driver for the loads farther than half the farthest one's distance (``flow/sf_bank/eco_split.tcl``), since the repair's slew fix judges a net on its placement estimate and leaves such a net as it was, runs the skew step again, puts a delay cell in front of each pin under the 6 ps hold margin whose own setup has room for it (``flow/sf_bank/fix_hold.tcl``), since the hold repair leaves such a pin where its net also carries a setup-critical path, and clocks an SRAM whose write data miss setup one buffer later where its read paths and its inputs' hold have room (``flow/sf_bank/eco_ram_clock.tcl``). The final database is ``build/sf_bank_fix``, from which the bank's views for the top are written.

Pins
----

All signal pins lie on the south edge toward its east end, on M5, two tracks (0.096 um) apart. ``flow/sf_bank/pins.tcl`` gives each interface its own stretch of the edge, from west to east: the crossbar commands, then the clock, reset, scan and configuration pins, then the results and the scan output. A stretch is the pin count times the pitch, with a sixth more and four pitches added for the M5 supply straps that cross it. The stretches end 2 um from the east edge. The flow then places each pin on a free track of its stretch, next to the logic that it serves.

=========================================================== ======= ====================== =========================
Interface                                                    Pins    Stretch x (um)         Placed x (um)
=========================================================== ======= ====================== =========================
``cmd_*``                                                    141     111.26 to 127.43       111.32 to 125.53
``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``cfg_*``      20      127.43 to 130.06       127.45 to 129.28
``res_*``, ``scan_out``                                      154     130.06 to 147.69       130.14 to 144.83
=========================================================== ======= ====================== =========================

In every copy the pins lie 4.9 to 38.4 um from the bank's edge nearest the die's vertical center line, and on the edge that faces the crossbar.

Power
-----

The supply is one domain (VDD, VSS). M1 and M2 carry the rails under every row (0.018 um wide at a 0.54 um pitch). M5 straps 0.12 um wide run north to south, a VDD and a VSS strap every 5.4 um, 28 of each, and are the partition's supply pins. They cross every SRAM, and a macro grid places the M4 to M5 vias onto the SRAMs' M4 supply bars (165 vias a net on each SRAM). The rails reach the straps through via stacks from M2 to M5.

The rows beside an SRAM end at its 2 um halo, where no rail reaches the M5 strap that passes over the halo. A row that ends there can be up to 5 um of rail from the next strap of its net, and the M1 and M2 rails (0.018 um wide) have about 28 ohm/um together, so the clock buffers beside the SRAMs' clock pins dropped 5 to 6 mV there. M3 straps 0.09 um wide therefore run north to south, a VDD and a VSS strap every 2.7 um (under every M5 strap and halfway between them), and join every rail that they cross. They tie the rails of neighbouring rows together and bring a vertical conductor within 1.35 um of every point of a rail. They take 7% of the M3 routing resources.

The bank's share of the static IR drop is 0.5% of the supply, and the specification assumes 4.5 mW per SRAM at full activity. The SRAM's Liberty view gives 1.345 pJ for each clock edge, 13 fJ for a transition on a signal pin and 129 uW of leakage. At full activity, with the SRAM clocked and accessed in every 889 ps cycle and every signal pin toggling once a cycle, OpenSTA gives 3.17 mW for one SRAM (3.03 mW in the clock pin, 0.13 mW of leakage and 0.01 mW on the signal pins). The sign-off configuration adds the difference, 1.33 mW, to each SRAM (``power.macro_mw``), 13.3 mW for the ten. The SRAM clock is not gated, so that every SRAM draws close to 4.5 mW in any workload (4.52 to 4.53 mW in the sign-off run, which also counts the switching of its read data nets). Power is taken from the testbench's sustained run (``test=workload``) over its measured window of 3,000 cycles, 700 to 3,360 ns after the start, which leaves out reset, configuration and warm-up.

Timing constraints
------------------

The constraints are ``flow/sf_bank/func.sdc`` for mode func (889 ps) and ``flow/sf_bank/shift.sdc`` for mode shift (10 ns). Both use 27 ps setup and 8 ps hold uncertainty, 5% early and late derates on cells and nets, a further 10% on the SRAM, whose Liberty is a typical view only, a BUFx4_ASAP7_75t_L driver on every input, 40 fF on each ``mirror_out_*`` output for its wire to the top's link register, and 10 fF on every other output. Mode func holds ``scan_en`` at 0, and mode shift times it as an input. Port delays count from the mean clock arrival at the bank's registers.

Port budgets
------------

Every bank output is driven by a register, and every input reaches a register or an SRAM pin in the same cycle. The crossbar drives ``cmd_*`` from registers and takes ``res_*`` into its response switch, and the mirror link runs from ``mirror_out_*`` through the top's link register to the diagonal bank's ``mirror_in_*``. The budgets below split each boundary path between the two ends.

========================================================= ====== ========= ========= ==============================
Ports                                                     Dir    max (ps)  min (ps)  Bank's share (ps)
========================================================= ====== ========= ========= ==============================
``cmd_valid``, ``cmd_kind``, ``cmd_row``, ``cmd_entry``   in     170       25        692 (pin to register or SRAM)
``mirror_in_data``, ``mirror_in_way``                     in     170       25        692
every other ``cmd_*`` and ``mirror_in_*``                 in     220       25        642 (pin to register)
``rst_n``, ``scan_en``, ``scan_in``                       in     250       25        612
``cfg_*``                                                 in     500       25        362
``res_*``, ``mirror_out_*``, ``scan_out``                 out    600       -25       262 (register to pin)
every port, mode shift                                    both   3,000     25, -25
========================================================= ====== ========= ========= ==============================

The bank's share is the period less the budget and the 27 ps setup uncertainty.

Inputs. The commands and link inputs in the first two rows reach the data, address and enable pins of the SRAMs in their own cycle, and the rest reach only flip-flops, so the first get the larger share. The split is derived in :doc:`the crossbar and top physical design <physical_xbar_top>`, section Port budgets of the second plan. ``rst_n`` comes from the top's reset register and reaches the read clock gates and the SRAM controls. It keeps 250 ps, as do the scan inputs.

Configuration inputs come from the configuration block at the top's west end, up to about 150 um of wire away, and only load the injection registers in the bank (248 ps as placed). They get 500 ps.

Outputs. Each result register sits near the pins. Its clock to output and the buffers to the pin take 160 ps as placed (187 ps for ``scan_out``), within the bank's 262 ps. The crossbar gets 600 ps less its own uncertainty for the response switch and its buffers, and the top the same for its wire to the link register.

Minimum delays. The earliest a sending register can change its output is its clock to output at FF with the early derate (about 27 ps for SDFHx1), so inputs carry 25 ps as their minimum delay, and outputs -25 ps, which asks the bank for the same 25 ps.

Scan
----

Every DFFHQN flip-flop is replaced after the floorplan by the SDFH scan flip-flop of the same drive and Vt, with SE on ``scan_en`` (``flow/common/scan_swap.tcl``). After global placement ``flow/common/scan_stitch.tcl`` orders the flip-flops in 5 um bands from south to north, run alternately from the side of ``scan_in`` and back, and links them into one chain from ``scan_in`` to ``scan_out``. SDFH has only an inverting output, so the chain inverts the shifted data at every stage. The flow's own constraints leave ``scan_en`` free, so that its net is buffered and the shift paths get hold repair.

Clock tree
----------

The tree builder would put the SRAMs on a tree of their own with the clock gates, clocked apart from the registers. Their clock pins are therefore taken off the clock before the tree is built (``flow/common/cts_pre.tcl``). Afterward each SRAM is driven by a buffer of its own (BUFx6f_ASAP7_75t_L) beside its clock pin, fed from the nearest ungated net of the tree that clocks flip-flops or clock gates and whose driver stands in the band (``flow/sf_bank/cts_post.tcl``). A clock pin above the band is reached only down its channel and along the band, so a driver in the answer slots' fence, though nearer in a straight line, is about twice as far by the route. A clock pin more than 20 um above the lowest SRAM's edge gets a second buffer 1 um inside its channel's mouth, which the tree net reaches in the band and which drives the wire up the channel (``MACRO_CLOCK_FEED_DISTANCE``, ``MACRO_CLOCK_MOUTH``), so that the channel wire does not load the tree's upper nets, on which a chain that arrives late is hung. A leaf net is itself clocked at about the registers' mean, and the wire up the channel with the SRAM's buffers adds about 80 ps, so a chain that arrives more than 15 ps after the mean at the slow corner is fed from the net one tree buffer further up, at most three times. A chain that arrives early gets further buffers in front of it, four at most, until it arrives within 15 ps of the mean. The constraints are then read again, so that the port delays follow the built tree, before timing repair. After the repair, every signal net with more than 64 loads is split. Its loads are sorted from west to east and cut into groups of at most 32, and each group gets a BUFx12f_ASAP7_75t_L of its own at the group's centroid. Repair buffers a broadcast net such as ``cfg_inject_load``, which loads 129 gates ahead of the injection registers, as one wide net whose slew holds with placement parasitics but not once it is routed. Before routing, clock wires are estimated as M5 wires (``flow/common/rc.tcl``), since the tree is routed on M4 and M5. The tree builder's distance between buffers is 40 um (``CTS_BUF_DISTANCE``), since the nets of its first levels span the band and the east block. Both measures were judged by a global route of the tree database without the repair (``make grt-probe``): on the placement of the present RTL, setup and hold on the global routes read -106.1 and -114.7 ps with the SRAM chains hung straight on the tree, -24.1 and -42.1 ps with the buffer at the mouth, and -13.1 and -33.0 ps with the 40 um buffer distance as well (run record "Rebuild after the port defects", section The bank's tree and the repair after global routing).

The top balances its own tree against the bank's insertion delay, the clock arrival at the bank's registers measured from the ``clk`` pin. With placement parasitics, in the tree of bank-v2-grt-7, it is as follows. The mean is the one that the port budgets count from.

=============== ================= ================= =====================
Corner          Registers (ps)    Mean (ps)         SRAM clock pins (ps)
=============== ================= ================= =====================
SS              208 to 291        244               249 to 264
FF              128 to 199        152               155 to 168
=============== ================= ================= =====================

Results
-------

The figures of each run, with the reports they come from, are kept in the run records of the bank.
