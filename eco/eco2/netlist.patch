# ECO 2 on release 1.4's final netlist: each line takes one pin of a cell to a net. A net that the netlist lacks is
# created. Only spare cells are taken, and every other cell keeps its connections but for the row store's bit 54
# input and the scan link that the new flops join.

# IGNORED BEAT, CARRIED EAST
# _44605_ is probe_end_go | ignored_go at the ingress head. The seen flop's clear covers probe_end_go. The way east
# runs south of the banks, about 210 um on M2 to M4, so a second BUFx4 in group 12 halves it.
spare_17_BUFx4_0      A      _44605_
spare_17_BUFx4_0      Y      eco2_end_or_ignored_west
spare_12_BUFx4_0      A      eco2_end_or_ignored_west
spare_12_BUFx4_0      Y      eco2_end_or_ignored

# IGNORED-BEAT FLAG
# net5816 is rst_n & ~trailer_issue, the probe count's keep term.
spare_16_OAI21x1_0    A1     eco2_ignored_seen
spare_16_OAI21x1_0    A2     eco2_end_or_ignored
spare_16_OAI21x1_0    B      net5816
spare_16_OAI21x1_0    Y      eco2_ignored_seen_next_n
spare_16_SDFHx1_0     D      eco2_ignored_seen_next_n
spare_16_SDFHx1_0     QN     eco2_ignored_seen

# TRAILER COPY
# _36115_ is trailer_issue. The copy takes net5816 as its hold term, so it also clears in a core reset that issues no
# trailer, as the register patch states.
spare_16_AOI22x1_0    A1     _36115_
spare_16_AOI22x1_0    A2     eco2_ignored_seen
spare_16_AOI22x1_0    B1     net5816
spare_16_AOI22x1_0    B2     eco2_trailer_ignored
spare_16_AOI22x1_0    Y      eco2_trailer_ignored_next_n
spare_16_SDFHx1_2     D      eco2_trailer_ignored_next_n
spare_16_SDFHx1_2     QN     eco2_trailer_ignored

# ROW STORE BIT 54
# _53476_ gives bit 54 as ~trailer_valid & data on row_data[54]. The new gates add trailer_valid & trailer_ignored
# behind it with net7935 (~trailer_valid) on the trailer side, so the data side passes one NOR and one inverter.
spare_21_INVx1_0      A      eco2_trailer_ignored
spare_21_INVx1_0      Y      eco2_trailer_ignored_n
spare_21_NOR2x1_1     A      net7935
spare_21_NOR2x1_1     B      eco2_trailer_ignored_n
spare_21_NOR2x1_1     Y      eco2_trailer_bit_54
spare_21_NOR2x2_0     A      row_data[54]
spare_21_NOR2x2_0     B      eco2_trailer_bit_54
spare_21_NOR2x2_0     Y      eco2_row_data_54_n
spare_21_INVx3_0      A      eco2_row_data_54_n
spare_21_INVx3_0      Y      eco2_row_data_54
u_row_store.u_ram_lo  wdata_in[54]  eco2_row_data_54

# CLOCK AND SCAN
# Both flops hang on the nearest leaf of the register tree, and join the chain between trailer_count[6] and
# probe_count[6], two flops of that leaf 1 um away.
spare_16_SDFHx1_0     CLK    clknet_leaf_16_clk_core_regs
spare_16_SDFHx1_2     CLK    clknet_leaf_16_clk_core_regs
spare_16_SDFHx1_0     SE     scan_enable_leaf_231
spare_16_SDFHx1_2     SE     scan_enable_leaf_231
spare_16_SDFHx1_0     SI     _00987_
spare_16_SDFHx1_2     SI     eco2_ignored_seen
u_probe_engine.u_dispatch.probe_count[6]$_SDFFE_PP0P_  SI  eco2_trailer_ignored
