# outline, frozen at the die that 52% starting utilization gave the netlist of the first full pass
set die_width 277.884
set die_height 185.220
set core_margin 2.16

# cells and macros may fill the placed core up to this share, to leave room for the tree and repairs
set max_placed_utilization 0.62

# The outline stays frozen at the die sized for release 1.0's netlist. The clock gates of
# release 1.1 took about 14,000 hold multiplexers out, so the same outline is filled to about
# 49.5% at placement, below the 52% that sized it.
set min_placed_utilization 0.48

# keep-out for the SoC's process and temperature monitor, at the north-east corner of the die
set keepout_size 12.0
set keepout_layers {M1 M2 M3 M4}

# macro columns in microns, with the reorder banks at least 14 um short of the east edge
set west_strip 10.8
set east_strip 16.2
set top_margin 4.32
set row_gap 5.4
set bank_channel 12.0
set pair_gap 2.16
set min_engine_column 10.0

# orientation of each column and the gaps between columns, with the pins on the west edge in R0.
# the coefficient and reorder banks stand back to back and face the logic on either side, and the
# transpose banks stand in facing pairs with their pin channels between the engines
set coef_columns {R0 MY}
set coef_gaps [list $pair_gap]
set transpose_columns {MY R0 MY R0}
set transpose_gaps [list $bank_channel $pair_gap $bank_channel]
set reorder_columns {R0 MY}
set reorder_gaps [list $pair_gap]
set macro_halo 1.08

# macros snap to sites in x and to the common step of rows and M4 tracks in y
set macro_step_x 0.108
set macro_step_y 2.16

# The register file's M4 pins end 24 nm from its supply stripes. An M5 track that crosses a pin
# near its inner edge takes an access via whose M4 pad comes within 12 to 16 nm of a stripe end,
# and the router used them (1,576 and 1,367 markers on the first two routes). In the phase below,
# the inner track of each pin column is one the pad cannot use at all, so access comes from the
# track outside: the origin's x modulo the M5 pitch, in nm, for each orientation.
set macro_track_pitch_nm 48
set macro_track_phase_nm {fakeregfile_128x64 {MY 36 R0 24}}

# Even so the router still dropped a few access vias on M5 tracks inside the macro and ran M4 over
# a stripe to them (21 markers on 7 pins). M5 is blocked in this strip inside the pin edge, from
# the pins' inner edge plus spacing to the start of the macro's own M4 obstruction, in um.
set macro_pin_strip {fakeregfile_128x64 {M5 0.030 0.100}}

# Global routing overflowed in the gcells just outside the macros' pin edges, where the placer
# packed logic up to the edge and left few horizontal tracks for the pin wires. A strip of this
# width outside each pin edge is kept for the wires, in um.
set pin_edge_strip 2.0

set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins, frozen with the outline, on these sides
source flow/settings/pins.tcl
set west_ports {coef_*}
set east_ports {res_*}
set south_ports {clk rst_n hclk hresetn ahb_* test_mode scan_*}
