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
