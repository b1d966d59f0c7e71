Floorplan note
==============

``itx`` is a flat hard block in ASAP7 with a frozen outline of 277.884 x
185.220 um. Its data path runs from the coefficient pins on the west edge to
the residual pins on the east edge, and its 16 SRAM macros stand along that
path in three groups. This note describes the block as it was routed and
signed off. Every table below is written from the final DEF by
``scripts/floorplan_note.py`` (``make floorplan-note``) and is included
unedited, so a new layout only needs the tables written again. The design is
described in `Piacenza-ITX <itx.rst>`_ and the ports in `Interface
<interface.rst>`_.


Outline
-------

The die was fixed at RTL freeze, at 52% starting utilization for the netlist
of the first full pass, and the floorplan takes it as given. The core is inset
from the die by a margin rounded up to whole sites and rows, so the standard
cell rows tile it exactly. Rows are cut where the macros and the keep-out
stand, which is why there are many more rows than row positions. Utilization
counts every standard cell other than fill, taps included, and the macros,
over the core area. It matches the design area report of the final stage.

.. include:: floorplan_tables.rst
   :start-after: .. outline tables
   :end-before: .. end of outline tables


Macro placement
---------------

Data flows west to east, and each bank group is placed between the logic that
writes it and the logic that reads it. The unpacker fills the coefficient
banks, so they stand in the west next to it. The first engine reads them and
writes its results into the transpose banks, which the second engine gathers
in the other direction, so the transpose banks stand between the two engines.
This is where the multiplier banks and the odd-part fan-in make the logic
densest, and the eight-bank gather must reach its first register within a
short distance. The second engine writes the reorder banks, which the output
formatter reads in raster order, so they stand in the east with the formatter
and the residual pins in a strip of their own beyond them. On the final layout
the cells of the unpacker, the two engines and the output formatter lie in
that order from west to east. The AHB slave, the register bridge and the core
registers lie at the south edge under the AHB pins, with the MBIST controller
above them.

Each group has two rows of banks, the upper row under the top of the core and
the lower row below it. The coefficient banks start a fixed strip in from the
west edge of the core, the reorder banks end a fixed strip short of the east
edge of the die, and the transpose banks are centred between the two. The
floorplan stops with an error when either engine column would be narrower than
10 um. Positions follow from the macro sizes and the core, and the floorplan
finds each macro by its instance name, never by coordinates typed per
instance.

Both SRAM cells (``fakeram_256x64`` and ``fakeregfile_128x64``) have their
signal pins on one long edge and their supply stripes on horizontal M4. Every
macro therefore stays in R0, MY, MX or R180, which keeps the pins and stripes
horizontal. The coefficient and reorder banks stand back to back, so the west
column of each group faces the logic to its west and the east column faces the
logic to its east. The transpose banks stand in facing pairs with a pin
channel between each pair. The pin edge in the table is taken from the macro's
abstract and its orientation.

A soft placement blockage 2 um wide runs outside every macro's pin edge. It
keeps placed logic off the horizontal tracks that the pin wires need and
admits only the buffers of later repairs. The register-file banks get two
further measures against access vias that come too close to their supply
stripes. Their x origins are set to a fixed phase of the M5 track grid for
each orientation, and M5 is blocked in a strip just inside their pin edge.
These strips are the M5 blockages of the DEF.

.. include:: floorplan_tables.rst
   :start-after: .. macro tables
   :end-before: .. end of macro tables


Pin map
-------

Every port is placed from a frozen pin map, written from the routed layout of
the first full pass, so a changed netlist keeps the same pins. The floorplan
stops with an error when a port is missing from the map. The coefficient
stream enters on the west edge and the residual stream leaves on the east
edge, both on M4. The clocks, resets, AHB-Lite and test ports are on the south
edge on M5, and the north edge has no pins. Each pin is given the edge it
touches on the die and its centre along that edge, measured from the
south-west corner.

The bits of a bus are not in bit order along the edge. Most of them lie
together in one window of their edge, and a few lie near the ends of an edge
away from the rest of their bus. These are the inputs that the logic does not
read (``ahb_haddr[1:0]``, ``ahb_htrans[0]``, ``ahb_hwdata[31:3]`` and the
reserved ``coef_data[95:89]``), which the pin placer of the first full pass
put where no logic pulled them. Bits are listed as a range only where
consecutive bits are neighbours on the edge at one pitch.

.. include:: floorplan_tables.rst
   :start-after: .. pin tables
   :end-before: .. end of pin tables


Keep-out
--------

The 12 x 12 um corner at the north-east of the die is reserved for the SoC's
process and temperature monitor. The floorplan cuts every row short of it and
gives it a hard placement blockage and routing blockages on M1 to M4. The
power grid adds no supply shape below M5 there, while its straps and mesh on
M7 to M9 pass over it. The table gives the blockages as they stand in the DEF
and counts what the layout puts inside the corner. Cells are counted with
their full outline, and wires and vias with their drawn width, so an object
that only touches the edge of the corner is not counted.

.. include:: floorplan_tables.rst
   :start-after: .. keep-out tables
   :end-before: .. end of keep-out tables


Power grid
----------

The cell rails run on M1 and M2 along the row boundaries. Vertical straps on
M7 in VDD and VSS pairs join them to a mesh on M8 (horizontal) and M9
(vertical), and the block's supply pins are the M9 mesh stripes. Each macro
has denser M7 straps of its own, which reach down to the macro's horizontal M4
supply stripes. The stack from each M2 rail to an M7 strap has two cuts a row
rather than the strap's full width, to leave routing tracks free in the
columns under the straps.

Stripes are counted by their position. A strap that the macros interrupt is
counted once for the core, and the pieces over a macro belong to that macro's
straps. The pitch is the most common spacing between neighbouring stripes, and
the spacing over a macro is taken within each macro. Where some spacings
differ, the table says how many match. On VSS a short M7 piece stands between
two transpose banks at the top of the core, off the strap grid, and on VDD one
narrower M8 stripe runs in the channel between the two rows of the coefficient
and reorder banks.

.. include:: floorplan_tables.rst
   :start-after: .. power tables
   :end-before: .. end of power tables


Clock structure
---------------

Each clock port drives a tree of its own, built by the clock tree stage from
LVT buffers with a root buffer at the port. ``clk`` serves the core, the
collars and the macro clock pins, and ``hclk`` serves the AHB slave and the
front half of the register bridge. Every clock gate is an ``ICGx1`` cell. The
unit gates of the unpacker, the two engines, the output formatter and the
MBIST controller hang on ``clk``, and the gates of the register groups hang
below them or on ``clk`` (the bridge's ``hclk`` half on ``hclk``). Each gate is
a sink of the tree above it and the root of its own subtree.

A macro clock pin loads about as much as a whole leaf of registers. The macro
clock pins are therefore taken off ``clk`` while the tree is built, and each
is then driven by a buffer of its own (``macro_clock_twin_<n>``). Every such
buffer hangs on the input net of the nearest ungated leaf driver or on the net
one level up, and its cell and place were chosen to bring the macro's clock
nearest to the registers that talk to it. Most of those registers sit behind
clock gates and are clocked a gate later than the ungated leaves, so a twin may
drive its pin through up to three more clock buffers
(``macro_clock_twin_<n>_delay_<k>``), their count chosen with the cell and the
place. These buffers are counted with the tree.

The trees are traced through the routed nets from each clock port, through
buffers, inverters and clock gates, to the first pin of any other cell. Levels
count the buffers and inverters from the port or the gate to a sink, so a
clock gate adds none. A sink is a clock pin of a flop, a clock gate or a
macro, and any other load of a clock net is listed as another load. The
insertion delays that the parent balances to are given in `Integration
<integration.rst>`_.

.. include:: floorplan_tables.rst
   :start-after: .. clock tables
   :end-before: .. end of clock tables


Spare cells
-----------

From release 1.2 on, the layout carries groups of unused standard cells spread
over the rows, so that a late fix of the logic can be made by a change of the
metal layers only. The layout flow creates the groups right after global
placement, with the numbers of the plan in its settings, and the detailed
placement legalizes them with the other cells. Every spare is named
``spare_<GGG>_<kind>_<k>``, with a three-digit group number, and every group
has one tie-low cell ``spare_<GGG>_tie``. A DEF does not carry dont_touch, so
the flow writes a table of the spares with their place and dont_touch from the
database at the end of detailed placement and of the final stage. The tables
of this section are not written from the DEF. Their numbers are from the run
record `Spare-cell plan from release 1.1 <../runs/spare_plan_1_1.rst>`_, taken
on release 1.1's signed-off layout.

.. list-table:: Group
   :header-rows: 1
   :widths: 12 30 10 48

   * - Kind
     - Master
     - Count
     - Use in a fix
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - any function with ``inv``, a qualified enable
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - any function with ``inv``, a combined clear
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 2
     - a polarity fix
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - a repeater on a long detour, a split load
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_R``
     - 1
     - a 2:1 select or two decode terms in one level
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_R``
     - 1
     - the same without inversion
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_R``
     - 1
     - a compare, a parity or a counter bit
   * - ``dff``
     - ``DFFHQNx1_ASAP7_75t_R``
     - 1
     - a new state bit or a retiming stage
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - holds every input of the group
   * - ``icg``
     - ``ICGx1_ASAP7_75t_R``
     - in every fourth group
     - a new gated register group

The mix follows the logic that a late fix most often touches, which is the
control of the units (state and handshake registers, counters, their decodes
and enables) rather than the datapath. Two-input gates and an inverter build
any function, the AND-OR cells give a select or a qualified enable in one
level, and the flop adds a state bit. Every spare is an RVT x1 cell (the
buffer x2), which keeps the area and leakage small and still fits the control
logic's slack, as derived below. A new clock gate is rarely needed, and a
spare flop can take its clock from an existing leaf net, so only every fourth
group has one.

Distance
~~~~~~~~

A fix runs the net out to a group and back, a detour of 2 x d for a group at
Manhattan distance d, through one or two spares. The plan distance D is the
largest d for which a two-level fix fits inside the setup slack that 90% of
the control registers have at SS in ``func``. The control registers are those
of the core registers, the register bridge, the AHB slave and the MBIST
controller, the unpacker's, the engines' job and completion control, the
buffers' control, the output packer's and the collars'. On release 1.1 their
1,723 timed endpoints have a 10th-percentile slack of 211.2 ps.

The fix is taken as an AOI22x1 level inside the group and a second x1 level
that drives the whole detour and a load of two gate inputs, from the kit's SS
Liberty files and the mean resistance and capacitance of M2 to M4. The margin
is 5% on the fix's delay, as sign-off derates late paths, and 20 ps for a
detour that is not a straight route and for its coupling.

.. list-table:: Two-level fix at SS
   :header-rows: 1

   * - d (um)
     - Detour (um)
     - Fix (ps)
     - With margin (ps)
   * - 10
     - 20
     - 110.6
     - 136.1
   * - 20
     - 40
     - 138.4
     - 165.4
   * - 30
     - 60
     - 168.7
     - 197.1
   * - 40
     - 80
     - 201.3
     - 231.4
   * - 60
     - 120
     - 273.8
     - 307.5

D is therefore 30 um. It is limited by the slack of the tightest control
registers and by the drive of an x1 spare, whose delay grows by about 2.3 ps
for every micron of d, while the wire's own delay is 15.8 ps at 30 um. The
spare's output transition at 30 um is 195 ps, well inside the libraries' limit
of 320 ps. Free space does not limit the plan, because every 30 x 30 um window
that is at least a quarter rows is at least 43% free of logic. The 18 control
endpoints whose slack allows less than 10 um, half of them in the first
engine's control, need a one-level fix or a resized cell instead.

Spread
~~~~~~

The groups stand on a staggered lattice, on alternate points of a 15 x 15 um
grid. Its pitch is half the plan distance, so every point of the open rows has
at least two groups within D, and a fix that needs more cells than one group
holds, or two flops, still stays within reach; a lattice of pitch D would
leave one group in reach at its own points. A lattice point whose rows are
cut by a macro, its halo, the keep-out or a pin-edge strip takes the nearest
free row span within 8 um, or none. The control registers whose own slack
allows a reach shorter than the lattice gives get an extra group beside them,
placed tightest first: two in each engine's control, three in the transpose
buffer's control, and one each in the reorder buffer's control, the MBIST
controller and the core registers. The distance and the extra groups' places
come from release 1.1's layout; the counts below are those of the release 1.2
layout as the flow builds it, checked by the floorplan check (``make
check-final``), which also holds every register of the core logic within D of
a logic spare group.

.. list-table:: Plan
   :header-rows: 1
   :widths: 56 44

   * - Item
     - Value
   * - plan distance D
     - 30 um
   * - lattice points, extra groups
     - 108, 10
   * - lattice points without free rows in reach (under a macro)
     - 8
   * - groups in all
     - 110
   * - clock gates
     - 27
   * - spare cells, ties included
     - 1,347
   * - share of the 107,943 cells after synthesis of release 1.2
     - 1.25%
   * - share of the 123,774 final standard cells of release 1.2
     - 1.09%
   * - area
     - 149.8 um2
   * - leakage at TT
     - 155 nW
   * - farthest register from a logic spare group's centre
     - 24.2 um

The count is about 1% of the cells. It follows from the reach and from the
two groups in reach everywhere, not from a share set beforehand: a lattice of
pitch D with the same extra groups would give 0.6% of the cells and one group
in reach at its points. The spares' leakage is a few hundred nanowatts, which
leaves the standard cells and the block well inside their power targets, and
the spares draw no dynamic power while they are unused.

Tie-offs
~~~~~~~~

Every input and clock pin of a group's spares is on the net of the group's
own tie-low cell (``spare_<GGG>_low``): the gates' inputs, the flop's D and
CLK, and the clock gate's CLK, ENA and SE. Outputs are left open. A tied
input never floats, so an unused cell neither draws crossbar current nor
switches, and its gate is never joined to a supply rail directly. One tie
cell a group keeps the tie net short and local, so a fix that lifts one pin
off it disturbs no other group. With the clock pins low, an unused flop and
clock gate never toggle. Open outputs load no net of the design, so the
spares change no timing of the base layout.

A spare flop is a plain ``DFFHQNx1`` with a QN output and no reset. It is
never swapped to a scan flop and is on no scan chain, since its clock is tied
and using it must not require a chain to be stitched again. Once used, it is
tested by functional patterns only.

A spare flop gets a clock in metal only. Its CLK is lifted off the tie net
and joined by a new wire to the nearest ungated leaf net of its domain. The
clock tree's cells and its other wires stay as they are. In the base layout
no spare flop is on a clock net, so the tree is built and balanced without
them and gains no load or skew from them. The leaf that a fix joins gains one
CLK pin and the new wire, which the fix's own timing run counts.

The kit's only flop with a reset has asynchronous set and clear, which the
specification allows only in the reset synchronizers. A spare flop that needs
a reset therefore gets a synchronous clear from a logic spare of its group,
which ANDs its D with the synchronized reset of its domain (``core_rst_n`` in
the core domain). Its clock comes from an ungated leaf, so no clock gate has
to open for the clear.

Logic spares and tie cells are marked dont_touch when they are created, so
that no repair of the flow resizes, buffers or removes them. Spare flops and
clock gates are marked only in the clock tree stage, after the tree is built,
because the tree builder stops on a register marked dont_touch (ODB-0370).
