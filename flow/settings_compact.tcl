# ==============================================================================
# settings_compact.tcl    Layout settings of the compact derivative
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# 398 rows and 3,726 M5 tracks: 1.6:1 and just under 20,000 um2
set die_width          178.848
set die_height         111.780
set start_utilization  0.63

# One row of eight banks on the south edge in four pairs, each pair facing its
# channel of 10.192 um, and no gap
set macro_places {
    u_bucket.u_bank[0].u_bank.u_macro     2.160   2.160  MY
    u_bucket.u_bank[1].u_bank.u_macro    29.072   2.160  R0
    u_bucket.u_bank[2].u_bank.u_macro    45.792   2.160  MY
    u_bucket.u_bank[3].u_bank.u_macro    72.704   2.160  R0
    u_bucket.u_bank[4].u_bank.u_macro    89.424   2.160  MY
    u_bucket.u_bank[5].u_bank.u_macro   116.336   2.160  R0
    u_bucket.u_bank[6].u_bank.u_macro   133.056   2.160  MY
    u_bucket.u_bank[7].u_bank.u_macro   159.968   2.160  R0
    u_bucket.u_tails.u_macro              2.160  45.360  MY
    u_bucket.u_heads.u_macro            168.328  45.360  R0
}

set channels {
     18.880   2.160   29.072  44.160
     62.512   2.160   72.704  44.160
    106.144   2.160  116.336  44.160
    149.776   2.160  159.968  44.160
}

# Every pin keeps its offset of 1.0 along its edge, which keeps the pin order
# of 1.0. The south pins then stand over bank 4 and reach the core on M5,
# which the banks leave free.
set pin_places_file    flow/pins_1.0.txt

# The last 20 south pins, the time base with its clock and the resets, move
# 10.512 um east over the bottom of channel 3, in their order, so that their
# buffers stand beside them. Over the bank, 44 um of input wire made the timing
# model read up to 3.6 ps more hold slack on time_gray than the block.
set pin_moves {
    south {trst_n time_gray* tclk test_mode rst_n} 10.512
}

set pin_regions {
    left    79.960 110.780  {enq_*}
    right   79.960 110.780  {desc_*}
    top     *      *        {adv_* gnt_*}
    bottom  89.424 116.336  {clk tclk rst_n trst_n time_gray* test_mode scan_en scan_in* scan_out*}
}

# ------------------------------------------------------------------------------
# Placement and timing
# ------------------------------------------------------------------------------

# The cells of 1.1.1 fill about 69% of this core once routed.
set place_util_max     0.72

# The patch of 1.3 takes the cells and taps to 66.4% of the area left between
# the macros and channels of the frozen outline (67.1% at 1 GHz, run r31), so
# the target density of global placement rises from 0.66 to 0.68.
set place_density      0.68

# Placement repairs to 35 ps, because the clock tree took 29 ps of the placed
# slack in 1.0 and routing starts only from +30 ps. Repaired to zero, the
# placed figure is only the worst path that no repair touched.
set place_setup_margin 35.0

# The south pins stand over bank 4, so the first cell of each port there
# stands on the far side of the bank. A timing model takes the wire from the
# pin to that cell into its arcs as driven from an ideal source, while the top
# drives the block through it, so the model reads the port's slack off by more
# the longer and more resistive that wire is (integration notes, section 3.3).
# Each port over the bank therefore has a port buffer of its own, at the far
# edge of the bank and fixed there: a buffer that stands alone on its net
# becomes the port buffer.
set port_buffers_held  1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The port nets over bank 4 run on M6 and M7, whose wires have 12 and 13 ohm/um
# in the kit's values against 19 on M5 (section Placement and timing).
set port_wire_layers   M6-M7

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# Spare cells for metal-only fixes, as specification section 21 derives them.
# Each kind names one approved master. An island holds its tie-low cell and
# then its kinds in the order given. The tie-low cell holds every input of the
# island's spares; the tie-high cell is itself a spare.
set spare_kinds {
    ff      SDFHx1_ASAP7_75t_L
    nand_a  NAND2xp5_ASAP7_75t_L
    nand_b  NAND2xp5_ASAP7_75t_L
    nor_a   NOR2xp67_ASAP7_75t_L
    nor_b   NOR2xp67_ASAP7_75t_L
    inv_s   INVx1_ASAP7_75t_L
    inv_l   INVx3_ASAP7_75t_L
    buf_s   BUFx2_ASAP7_75t_L
    buf_l   BUFx4_ASAP7_75t_L
    aoi     AOI22xp5_ASAP7_75t_L
    oai     OAI22xp5_ASAP7_75t_L
    xor     XOR2xp5_ASAP7_75t_L
    tie_hi  TIEHIx1_ASAP7_75t_L
    tie_lo  TIELOx1_ASAP7_75t_L
}
set spare_tie          tie_lo
set spare_flop         ff
set spare_gates        {nand_a nand_b nor_a nor_b inv_s inv_l buf_s buf_l aoi oai xor tie_hi}

# Islands of gates stand on a grid of about spare_pitch that fills the core,
# with its centres half a pitch from every core edge, and islands of one flop
# on a grid of about spare_flop_pitch. An island is cut into rows of at most
# spare_row_width and keeps spare_clearance from every macro and channel. Where a grid place meets a macro, the island moves to the nearest
# free place within half a pitch.
set spare_pitch        10.260
set spare_flop_pitch   21.600
set spare_row_width    2.000
set spare_clearance    2.160

# Channel islands: in the middle of each channel, gates at these fractions of
# its height and flops between them
set spare_channel_places      {0.125 0.375 0.625 0.875}
set spare_channel_flop_places {0.25 0.75}

# ------------------------------------------------------------------------------
# Spare reach
# ------------------------------------------------------------------------------

# Reach that section 21.2 allows, in um: the largest Manhattan distance from a
# logic cell or register to the nearest spare of a kind. No stage reads it.
set spare_reach_gate   11.0
set spare_reach_flop   24.0

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------

# The compact releases keep the outline and LEF abstract of 2.0, which were
# fixed from the netlist of 2.0 at the starting utilization above. The netlist
# of the patched RTL starts higher in that core; the floorplan check holds the
# die to the outline and states that figure. No layout stage reads this
# section.
set frozen_outline     "release 2.0"

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# The hold of the reset pins in shift mode is repaired on the routed block. In
# 2.0 it met by 6.2 ps with no repair (run r21). That repair turned a buffer
# on a bank address into a hold buffer and failed setup at sign-off by
# 17.1 ps (run r31), so the nets of functional paths within 100 ps of setup
# are held, as in the release in the outline of 1.0 and the 1 GHz grade.
set eco_shift_constraints constraints/pifo_shift.sdc
set eco_shift_keep_slack  100.0

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# The models leave out the layout timer's delay for gate inputs that switch
# together, which the sign-off timer does not add. With it, the carry gates of
# the enqueue counter, fed twice by enq_valid, made the model at SS read
# 25.5 ps less setup slack on enq_valid than the block.
set model_joint_inputs 0

