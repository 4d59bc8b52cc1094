# ECO 4 on release 1.6's final netlist: each line takes one pin of a cell to a net. A net that the netlist lacks is
# created. Only spare cells are taken, and every other cell keeps its connections but for the flop input named below
# and the scan link that the new flop joins.

# PHASE KEPT THROUGH A NOC RESET
# net7627 is ~rst_n, core_clear_noc the carried core reset and _00223_ ~phase_open. The flop's QN is ~phase_kept, and
# its next state is ~core_clear_noc & (phase_open | (~rst_n & phase_kept)). The AOI22 takes the carried core reset on
# both of its B inputs.
spare_9_NAND2x1_1     A      net7627
spare_9_NAND2x1_1     B      eco4_phase_kept
spare_9_NAND2x1_1     Y      eco4_running_or_unkept
spare_8_AOI22x1_0     A1     _00223_
spare_8_AOI22x1_0     A2     eco4_running_or_unkept
spare_8_AOI22x1_0     B1     core_clear_noc
spare_8_AOI22x1_0     B2     core_clear_noc
spare_8_AOI22x1_0     Y      eco4_phase_kept_next
spare_9_SDFHx1_1      D      eco4_phase_kept_next
spare_9_SDFHx1_1      QN     eco4_phase_kept_n
spare_8_INVx1_1       A      eco4_phase_kept_n
spare_8_INVx1_1       Y      eco4_phase_kept

# PHASE REOPENED AS THE NOC RESET'S CLEAR ENDS
# _08736_ is the next phase_open of the RTL before the ECO, ~clear & (phase update). It gains the term phase_kept &
# noc_side_clear_q & rst_n & ~core_clear_noc, the clear branch with the NoC reset over. net8863 is ~noc_side_clear_q
# and _00000_ is ~rst_n | core_clear_noc, the D input of noc_side_clear_q.
spare_9_NOR2x2_0      A      net8863
spare_9_NOR2x2_0      B      _00000_
spare_9_NOR2x2_0      Y      eco4_clear_core_running
spare_9_AO21x1_0      A1     eco4_phase_kept
spare_9_AO21x1_0      A2     eco4_clear_core_running
spare_9_AO21x1_0      B      _08736_
spare_9_AO21x1_0      Y      eco4_phase_open_next
u_egress.phase_open$_SDFF_PP0_  D  eco4_phase_open_next

# CLOCK AND SCAN
# The flop hangs on the NoC leaf of ECO 3's flop beside it, takes the same scan enable leaf, and joins chain 7 between
# ECO 3's flop and skid_valid.
spare_9_SDFHx1_1      CLK    clknet_4_4_0_clk_noc_regs
spare_9_SDFHx1_1      SE     scan_enable_leaf_181
spare_9_SDFHx1_1      SI     eco3_abort_owed_n
u_egress.skid_valid$_SDFF_PP0_  SI  eco4_phase_kept_n
