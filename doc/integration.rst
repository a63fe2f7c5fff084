============================
Shingle-PG integration notes
============================

Shingle-PG is handed to chip integration as one flat hard block, ``shingle_pg``, with twelve
texel SRAMs inside, in five revisions: the base revision, its revision 1.1 (``shingle_pg_idle``),
the final revision with the modulate colour (``shingle_pg_modulate``), the final revision's
metal change (``shingle_pg_modulate_metal``) and its second metal change
(``shingle_pg_modulate_status``). All have the module name ``shingle_pg``, the same
ports, outline, pins and power grid, so a chip can take any of them. This note lists the views, and
what the chip must provide at the block's pins, clocks, resets and supplies. The ports and their behaviour are defined in *Shingle-PG
interface*, section Ports, which is the pin list of the block. The outline, the pin sides and
the power grid are derived in *Shingle-PG specification*.


Views
=====

``make handoff`` builds every view of each revision from its routed database, the base revision's
into ``build/handoff/shingle_pg/`` and the final revision's into
``build/handoff/shingle_pg_modulate/``, with the same file names.

==========================================  ===================================================
File                                        Content
==========================================  ===================================================
``shingle_pg.gds``                          Layout with the cells' and SRAMs' own layouts.
``shingle_pg.lef``                          Abstract with pins and supply pins. Every layer
                                            that the block uses is blocked over its area, so the
                                            chip routes over it on TopMetal2 only.
``shingle_pg.v``                            Routed netlist with the scan chains, without fillers.
``shingle_pg_slow_1p08V_125C.lib``,         Timing model of each corner.
``shingle_pg_typ_1p20V_25C.lib``,
``shingle_pg_fast_1p32V_m40C.lib``
``shingle_pg_slow_1p08V_125C.spef`` and     Parasitics that each model was timed with.
the same for the other corners
``shingle_pg_func_slow_1p08V_125C.sdc``,    Constraints of the functional and the scan shift
``shingle_pg_shift_slow_1p08V_125C.sdc``    mode for each corner, in plain SDC.
and the same for the other corners
==========================================  ===================================================

Each timing model is written in a session of its own, with only its corner's libraries loaded,
so the fast model never takes the slow corner's clock-to-output times. The models are written
from the functional constraints without the ports' driving cells, which the model would
otherwise count into every arc. The parasitic files come from one extraction by the kit's rules,
with the capacitance taken 12% higher at the slow corner and 12% lower at the fast corner, as our
sign-off takes it.

The constraint files are plain SDC, which any timer reads without a helper: every command has its
values and objects written out, and nothing is sourced. Our own constraints count the port budgets
from the mean clock arrival at the block's registers, which only the routed tree decides. For each
mode and corner, ``make handoff`` reads them on the hand-off netlist with that corner's libraries
and parasitics, as our sign-off does, and writes each budget with ``-reference_pin`` on the
register clock pin nearest that corner's mean. The chip's timer then takes that pin's arrival as
the reference of the budget, so each file belongs to its own corner. The three files of a mode
differ only in these pins, which their first lines name. Every exception keeps its reason in a
comment right above it.

``make check_handoff`` times each mode at each corner in a fresh session from the hand-off netlist,
the kit's Liberty, the parasitics and the plain SDC alone. It fails on any error or warning while
reading, on an unconstrained endpoint, and on a slack that differs from what our own constraints
give on the same netlist and parasitics. The slacks that it reports rest on the hand-off
parasitics, which are the flow's own extraction. They lie within about 50 ps of the sign-off's
(runs 022 to 026).


Pins
====

Every signal pin is on Metal2, Metal3 or Metal4 at the block's edge, on the side that
*Shingle-PG interface* gives for it. Signals inside the block stay on Metal1 to Metal5,
TopMetal1 carries the block's supply pins, and TopMetal2 is left to the chip. The final revision
keeps every pin at its position and layer.


Clocks
======

The paint clock ``clk`` enters at the centre of the north edge and ``ring_clk`` at the east
edge. The chip must clock the neighbours' port registers with the same insertion delay as the
block's own port registers, or the port budgets of *Shingle-PG interface* no longer hold. The
table gives the mean clock arrival at the block's registers, as the sign-off of run 028 measured
it on the routed base revision. ``make clock_checks`` of the same run found every port register
within 0.295 ns of the mean of its clock at the slow corner (0.177 ns typical, 0.117 ns fast),
against the specification's 0.5 ns.

=======  ===============================  ===================================
Corner   ``clk`` mean arrival (ns)        ``ring_clk`` mean arrival (ns)
=======  ===============================  ===================================
slow     1.300                            0.565
typical  0.833                            0.361
fast     0.566                            0.246
=======  ===============================  ===================================

The latest sink of ``clk``, SRAM clock pins included, sees the edge 1.685 ns after the port at
the slow corner in run 028, against the specification's limit of 3.0 ns. The final revision's
figures are in the section Final revision below.


Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each must be held low for at
least 200 ns with both clocks running. A paint reset alone keeps the record of outstanding AXI
reads and drains their beats. Both resets together clear that record too. While reads may be
outstanding, the two resets must therefore overlap by at least 200 ns or not at all, and the AXI
fabric's port to the block must be reset at the same time whenever they overlap. Otherwise beats
of reads that the block has forgotten arrive after the reset, and one that meets a reused ID is
written as texels of a new row. The outputs of the span, pixel and ring ports fall as soon as
their reset falls, between clock edges. The rasterizer and the compositor must therefore be
reset with ``rst_n``, and the neighbouring ring nodes with ``ring_rst_n``, at the same time as
the block.


Supplies
========

The block has one supply, VDD at 1.2 V, and its ground VSS. Its grid has Metal1 rails under
the cells and vertical TopMetal1 stripes, 3 um wide, every 90 um for each net (VDD centred at
x = 38.4 um + 90 um k, VSS 6 um to the west of each VDD stripe). The stripes are the block's
supply pins. The SRAMs' periphery (``VDD!``) and array (``VDDARRAY!``) supplies both take VDD
and ``VSS!`` takes VSS. The SRAMs' own Metal4 supply pins are crossed by Metal5 stripes every
20 um, which rise to the TopMetal1 stripes, so the chip needs no connection of its own to the
SRAMs.

We assume that the chip feeds the block from horizontal TopMetal2 straps in pairs of VDD and
VSS, one pair every 100 um, with the first VDD strap 40 um above the block's lower edge and each
VSS strap 20 um above its VDD strap. Every crossing of a strap with a stripe of its own net is
a feed point, 336 for each net on this outline. The static IR drop of the block is judged at
these points only, and ``make feed_points`` writes them for the sign-off configuration. Fed there,
the routed base revision dropped 1.37 mV (0.114%) on VDD and 1.34 mV (0.112%) on VSS at 149 mW
in the sign-off of run 028. A chip
grid with straps further apart gives a larger drop than this. The specification's
limit of 3% per rail holds for the whole path from the chip's supply, so the chip's own grid
takes its share from the same budget.


Final revision
==============

The final revision, ``shingle_pg_modulate``, is a drop-in replacement for the base revision.
Its outline, pins, pin layers and power grid are the base's: the sign-off's frozen check of run
040 found no change of ports, pins, pin order, outline or TopMetal1 against the base's final DEF,
and ``make supply_check`` found every supply wire and via of the base on every layer. Its views
have the same names in their own folder. What differs is given below, and in *Shingle-PG
interface*, section Final revision.

=====================================  ==========================  ==========================
Item                                   Base revision               Final revision
=====================================  ==========================  ==========================
ID register                            0x53504701                  0x53504702
MODULATE register (0x0E)               absent, reads 0             modulate colour, reset
                                                                   0xFFFFFFFF
Hit latency (cycles)                   16                          17
STATUS.IDLE                            leaves out the output FIFO  as the interface defines
                                       and a running apply (D-4)   it
``clk`` mean arrival, slow/typ/fast    1.300 / 0.833 / 0.566       1.546 / 0.988 / 0.669
(ns)
``ring_clk`` mean arrival,             0.565 / 0.361 / 0.246       1.023 / 0.664 / 0.459
slow/typ/fast (ns)
Port registers from the mean, slow     0.295                       0.315
(ns, at most)
Latest ``clk`` sink, slow (ns)         1.685                       1.939
Workload power, typical corner         149 mW                      135 mW (156 mW in release
                                                                   1.0)
IR drop, VDD / VSS                     1.37 / 1.34 mV at 149 mW    1.22 / 1.13 mV at 135 mW
=====================================  ==========================  ==========================

The base revision's figures are the sign-off's of run 028 and the final revision's those of run
038 (release 1.3), with the port registers and the latest sink from ``make clock_checks`` of
those runs. The ring clock arrives about 0.46 ns later in the final revision, whose tree has
the MODULATE register, more shadow bits, the ring node's clock gates and 18 spare flops to drive,
and the paint clock 0.25 ns later, since release 1.3 puts two buffer stages ahead of each of its
taps. A chip that takes the final revision must balance its neighbours' port registers to that
revision's figures. Release 1.2 put clock gates before the final revision's AXI4 address registers and the
ring output register, which are port registers, and these stay within the figure above. The
workload power is the sign-off's at the typical corner, and the power grid carries it with the
drop shown at the assumed feed points.


Revision 1.1
============

Revision 1.1, ``shingle_pg_idle``, is the base revision's layout with the fix of finding D-4 made
as an ECO. It keeps every base cell where it was, with its size, and adds 8 cells on free sites:
two flip-flops and six gates (the sign-off's frozen check of run 031). Its ports, pins, outline,
grid, clock tree and scan chains are the base's, but for two flops that join chains 3 and 7 and
two leaves of the paint clock. Its views have the base's names in their own folder. A chip that
takes the base revision takes revision 1.1 without other changes.

=====================================  ==========================  ==========================
Item                                   Base revision               Revision 1.1
=====================================  ==========================  ==========================
ID register                            0x53504701                  0x53504701
STATUS.IDLE                            leaves out the output FIFO  as the interface defines
                                       and a running apply (D-4)   it
Scan chains 3 and 7 (flops)            591 each                    592 each
Clock arrivals, port registers,        as above                    the same figures, run 031
insertion, IR drop
=====================================  ==========================  ==========================

Software that reads IDLE to know that the block is empty can rely on it in revision 1.1 and in
the final revision only. Both base revisions read the same ID, so a driver that must also run
on the base revision keeps its check of ``pix_valid`` and APPLY_PENDING.


Spare cells and the ID field
============================

The final revision's layout carries 1,462 spare cells in 86 groups, with 378 tie cells of their
own (*Shingle-PG specification*, section Spare cells and metal changes). They hold no function.
Their gate inputs are tied low, their gate outputs are open, and their 152 flops on ``clk`` and
18 on ``ring_clk`` sit in the scan chains with their data tied low, so they count in the scan
chains' lengths and in the clock trees, and draw clock power. A chip sees them only there. The
ID register's revision field comes from a tie-high and a tie-low cell for each bit, side by side,
which a change of the lower metal masks can swap.

Metal revision
==============

Revision ``shingle_pg_modulate_metal`` is the final revision with one change of its Metal1 to
Metal4 masks and their vias. Every cell, the clock tree, the base layers, Metal5, TopMetal1 and
their vias are the final revision's, so its LEF abstract, pins and power grid are too, and a chip
takes it in place of the final revision without other changes. At the ports and registers it
differs only as follows.

=====================================  ==========================  ==========================
Item                                   Final revision              Metal revision
=====================================  ==========================  ==========================
ID register                            0x53504702                  0x53504703
Apply of a colour with red, green or   accepted, pixels not        STATUS.CONFIG_ERROR set,
blue above alpha                       premultiplied               spans paint nothing
=====================================  ==========================  ==========================

Its clock arrivals and port registers move by a few picoseconds only, through the coupling of the
new wires (``clk`` mean arrival 1.552 ns slow, port registers within 0.316 ns, latest ``clk``
sink 1.955 ns, from ``make metal-clock-checks``). Its timing views and constraints are its own,
in ``build/handoff/shingle_pg_modulate_metal/``. Its constraints add one multicycle path inside
the block, from the colour's registers to the error flag, which no port sees.


Status revision
===============

Revision ``shingle_pg_modulate_status`` is the metal revision with a second change of the same
masks, Metal1 to Metal4 and their vias. Every cell, the clock tree, the base layers, Metal5,
TopMetal1 and their vias are the metal revision's and so the final revision's, and a chip takes it
in place of either without other changes. Both metal changes go to one metal respin of the final
revision, whose base layers stay as they are.

=====================================  ==========================  ==========================
Item                                   Metal revision              Status revision
=====================================  ==========================  ==========================
ID register                            0x53504703                  0x53504706
STATUS bit 6                           reads 0                     COLOUR_ERROR, set by an
                                                                   apply of a colour with red,
                                                                   green or blue above alpha
``clk`` mean arrival, slow             1.552 ns                    1.563 ns
Latest ``clk`` sink, slow              1.955 ns                    1.968 ns
Port registers from the mean, slow     within 0.316 ns             within 0.299 ns
=====================================  ==========================  ==========================

The clock figures come from ``make status-clock-checks``. The revision's timing views and
constraints are its own, in ``build/handoff/shingle_pg_modulate_status/``. Its constraints add a
second multicycle path inside the block, from the colour's registers to the refused colour's
register, which no port sees.


Faster grade
============

The faster grade ``shingle_pg_fast`` is the metal revision's function for a part that runs the
paint clock at 174.24 MHz (5.739 ns), 1.76 times the 99 MHz pixel clock from the same PLL. It has
the module name ``shingle_pg``, and the base's outline, pins, pin order and power grid, so it
takes the same slot of the chip. Its cells are placed anew, so its LEF abstract keeps the base's
pins and blockages, but its timing views, netlist and parasitics are its own, in
``build/handoff/shingle_pg_fast/``, and the chip must time it with them.

=====================================  ==========================  ==========================
Item                                   Metal revision              Faster grade
=====================================  ==========================  ==========================
``clk``                                158.4 MHz (6.313 ns)        174.24 MHz (5.739 ns)
Port budgets, counted from the mean    span, pixel and scan 2.5    the same, in ns
``clk`` arrival                        ns, AXI 3.4 ns, ring 8 ns
Crossing bound in the constraints      6.3 ns                      5.7 ns
ID register                            0x53504703                  0x53504704
``clk`` mean arrival, slow             1.552 ns                    1.588 ns
Latest ``clk`` sink, slow              1.955 ns                    1.987 ns
Port registers from the mean, slow     within 0.316 ns             within 0.201 ns
Workload power                         135.3 mW                    157.8 mW
Static IR drop at the assumed feeds    0.101%                      0.141%
=====================================  ==========================  ==========================

The port budgets stay in ns, so the chip's neighbours must meet the same input and output delays
at the faster clock, which leaves their own logic 0.574 ns less of the cycle. The cycle behaviour
at the ports is the metal revision's, hit latency of 17 cycles included, so a driver written for
the metal revision runs unchanged and tells the grade by its ID. The minimum reset length stays
200 ns, now about 35 ``clk`` cycles. The chip's supply straps must carry about 17% more current
than for the final revision (figures of run 043).


Single-lane derivative
======================

The derivative ``shingle_pg_single`` is the metal revision's function with one lane, for the
family's entry part, whose die has a slot of at most 1.8 mm2 for this block between its
rasterizer and compositor. It has the module name ``shingle_pg`` and the base's port names, but
``pix_mask`` is one bit and ``pix_data`` 32 bits, and its outline, pins, power grid, clock tree
and scan chains are its own. Its views are in ``build/handoff/shingle_pg_single/``, from ``make
single-handoff``, with the file names of the other revisions.

=====================================  ==========================  ==========================
Item                                   Metal revision              Derivative
=====================================  ==========================  ==========================
Die                                    3,872.6 x 782.5 um,         2,100.0 x 706.9 um,
                                       3.030 mm2                   1.484 mm2
Banks                                  12                          4
Pins: north, south, west, east         102, 101, 122, 102          102, 35, 122, 102
ID register                            0x53504703                  0x53504705
Pixels a cycle on hits                 3.0                         1.0
``clk`` mean arrival, slow/typ/fast    1.552 ns slow               1.282 / 0.815 / 0.547 ns
``ring_clk`` mean arrival, slow/typ/   1.023 ns slow               0.721 / 0.461 / 0.311 ns
fast
Port registers from the mean, slow     within 0.316 ns             within 0.282 ns
Latest ``clk`` sink, slow              1.955 ns                    1.513 ns
=====================================  ==========================  ==========================

The clocks, port budgets, resets and supplies are those of the sections above. The chip's
TopMetal2 straps must cross the derivative's 23 TopMetal1 stripes of each net, at the same
90 um pitch from 30 um and with the same width as the base's. The sign-off's drop analysis
feeds them where straps every 100 um would cross them (``signoff/shingle_pg_single.feeds.toml``).
