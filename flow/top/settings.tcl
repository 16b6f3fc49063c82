# cells
set threshold_voltages {L R SL}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tap_cell TAPCELL_ASAP7_75t_L

# floorplan
set die_size_x 190.080
set die_size_y 500.040
set west_strip 6.0
set slice_channel 10.0
set max_slice_channel 12.0
set north_band 16.0
set east_strip 24.0
set macro_halo 2.0
set tap_distance 25
set pin_pitch 0.96
set north_band_units {u_ring_endpoint u_core_reset_sync u_ring_reset_sync u_trigger_sched}
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
# M8 and M9 carry nothing but the mesh. With a strap of each net every
# 50 um the top dropped 2.81% (top-route-2), every 10 um 1.63% (top-route-3),
# at most 1.5%. Straps of 1.9 um (2.0 um is the widest allowed) every
# 6.25 um keep the 1.0 um spacing of wide metal. Bumps stay on a 50 um grid
# for each net: every bump_every-th strap from bump_phase.
set mesh_width 1.9
set mesh_pitch 6.25
set bump_every 8
set bump_phase {VSS 2 VDD 5}

# scan
set scan_enable_port scan_en
set scan_exclude {u_core_reset_sync/* u_ring_reset_sync/* u_ring_endpoint/u_acknowledge_sync/* u_ring_endpoint/u_core_reset_sync/* u_reg_block/u_request_sync/* u_reg_block/u_ring_reset_sync/*}
set scan_chains {clk_core 3 clk_ring 1}
set scan_ports {clk_core {16 17 18} clk_ring {19}}

# placement
set place_density 0.50
set max_fanout 24
set fanout_buffer BUFx4_ASAP7_75t_L

# clock tree: the trunk on M6 and M7, estimated at M6's RC (B5)
set clock_rc_layer M6
# a register farther than clock_leaf_reach um from its leaf buffer joins the
# nearest leaf buffer of the same root with under clock_leaf_load loads
set clock_leaf_reach 40.0
set clock_leaf_load 16
# free leaf buffers delayed to the gated registers' mean arrival, in stages
# of clock_delay_cell, at most clock_leaf_pad_max a group (leaf_balance.tcl)
set clock_leaf_balance 1
set clock_leaf_pad_max 6
set clock_blocks {snap_slice}
set clock_block_pin clk_core
set clock_delay_cell BUFx12_ASAP7_75t_L
set clock_delay_step 23.4
# The block tree's repeaters are SLVT. In LVT the routed top-route-10 reached
# the block pins at 263 ps at SS, each stage 23 to 37 ps, against the 240 ps
# planned; the same routed tree with its seven repeaters in SLVT read 228 ps.
set clock_trunk_cell BUFx16f_ASAP7_75t_SL
# Trunk repeater spacing in um. Routed in top-route-10 (SS), the trunk's wire
# took about 0.098 ps/um + 5.9e-4 ps/um^2 and a BUFx16f stage 28 to 37 ps, so
# the optimum spacing is about 220 um: 130 um gives the 256 um trunk two
# segments in place of three.
set clock_trunk_spacing 130.0
set clock_trunk_offset 5.4
# the tree step trims the top's registers towards the blocks' mean register
# arrival while they are over clock_register_trim_min ps early (cts_trunk.tcl)
set clock_register_trim_min 4.0
# spacing of the trunk, root and branch wires from their neighbours, in um:
# two free tracks on each side
set clock_trunk_ndr_spacing {M4 0.12 M5 0.12 M6 0.16 M7 0.16}
set max_wire_length 120
# long two-pin nets: a chain of equal repeaters (flow/top/long_nets.tcl)
set long_net_length 200.0
set long_net_spacing 80.0
# SLVT: in flat timing of top-route-8 a scan input into slice 1 missed setup
# by 0.55 ps through a chain of seven LVT repeaters (the slice's view reads
# that arc about 37 ps more optimistic than flat timing)
set long_net_cell BUFx12f_ASAP7_75t_SL

# clock gates: groups of up to gate_group_size registers, no buffer between
# the record buffer's entry gates (67 registers each) are cloned too, so
# that no gate keeps a subtree of the tree builder's (top-route-5: 80 ps late)
set gate_direct_max 80
set gate_group_size 6
# and more groups while one spreads over more than gate_group_span um
# (half-perimeter of its registers)
set gate_group_span 45.0
# a gate's size follows its load: registers plus one unit each gate_wire_unit
# um of the group's half-perimeter
set gate_wire_unit 6.0
set gate_sizes {12 ICGx3_ASAP7_75t_L 1000 ICGx5_ASAP7_75t_L}
set gate_sink_limit 76.0
set gate_pad_cell BUFx2_ASAP7_75t_L
set gate_pad_step 20.0
set gate_pad_max 6
# padding aims at each gate's arrival with the tree builder's subtree
# ("subtree"), at the mean of its clock's free registers ("free"), or at the
# mean of its clock's gated registers without padding ("gated")
set gate_target gated
# with "gated", a gate whose registers arrive over gate_rehang_late ps after
# the target hangs its clock pin one tree level higher (at most two)
set gate_rehang_late 15.0

# ECO on the routed block (flow/eco.tcl): hold margin in ps at the fast
# corner, slew margin in percent of the limit
set eco_hold_margin 15.0
# the top's registers are trimmed towards the slices' mean register arrival
# on the routed database while the means are over eco_trunk_trim_min ps apart
set eco_trunk_trim_min 4.0
set eco_slew_margin 5
