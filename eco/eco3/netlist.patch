# ECO 3 on release 1.5's final netlist: each line takes one pin of a cell to a net. A net that the netlist lacks is
# created. Only spare cells are taken, and every other cell keeps its connections but for the two inputs named below
# and the scan link that the new flop joins.

# TRAILER HELD AT A NOC RESET
# _44389_ is rob_unreleased, the B input of the AND that sets abort_trailer_pending on the rise of the carried clear,
# and _09767_ is trailer_valid. That input becomes their OR.
spare_14_NOR2x1_0     A      _44389_
spare_14_NOR2x1_0     B      _09767_
spare_14_NOR2x1_0     Y      eco3_nothing_unsent
spare_14_INVx1_0      A      eco3_nothing_unsent
spare_14_INVx1_0      Y      eco3_unsent
_85162_               B      eco3_unsent

# OWED ABORT TRAILER
# _10481_ is skid_valid, _00196_ ~skid_tagged, _10485_ abort_pending, _00321_ ~out_last, _45209_ out_tagged, _10461_
# out_valid, net7627 ~rst_n and core_clear_noc the carried core reset. The flop's QN is ~abort_owed.
spare_9_AOI21x1_0     A1     _10481_
spare_9_AOI21x1_0     A2     _00196_
spare_9_AOI21x1_0     B      _10485_
spare_9_AOI21x1_0     Y      eco3_abort_quiet
spare_8_NOR2x1_1      A      _00321_
spare_8_NOR2x1_1      B      _45209_
spare_8_NOR2x1_1      Y      eco3_untagged_last
spare_9_INVx1_1       A      eco3_abort_owed_n
spare_9_INVx1_1       Y      eco3_abort_owed
spare_8_AOI21x1_0     A1     net7627
spare_8_AOI21x1_0     A2     eco3_abort_owed
spare_8_AOI21x1_0     B      eco3_untagged_last
spare_8_AOI21x1_0     Y      eco3_owed_free
spare_8_NOR2x1_0      A      _10461_
spare_8_NOR2x1_0      B      _10485_
spare_8_NOR2x1_0      Y      eco3_output_empty
spare_9_AOI22x1_0     A1     core_clear_noc
spare_9_AOI22x1_0     A2     eco3_output_empty
spare_9_AOI22x1_0     B1     eco3_abort_quiet
spare_9_AOI22x1_0     B2     eco3_owed_free
spare_9_AOI22x1_0     Y      eco3_abort_owed_next
spare_9_SDFHx1_0      D      eco3_abort_owed_next
spare_9_SDFHx1_0      QN     eco3_abort_owed_n

# ABORT PENDING IN THE CLEAR
# _85726_ is OA21(~phase_open, ~noc_side_clear_q, keep), whose output ORed with ~rst_n clears abort_pending. Its first
# input becomes ~(phase_open | lost), lost being a trailer in the skid entry, or an owed abort trailer with the output
# register empty and no core reset carried. egress_ready is ~skid_valid, _06455_ ~skid_last, _06460_ ~out_valid and
# _00223_ ~phase_open.
spare_8_INVx1_0       A      core_clear_noc
spare_8_INVx1_0       Y      eco3_core_run
spare_9_NAND2x1_0     A      _06460_
spare_9_NAND2x1_0     B      eco3_core_run
spare_9_NAND2x1_0     Y      eco3_output_or_clear
spare_9_OAI22x1_0     A1     egress_ready
spare_9_OAI22x1_0     A2     _06455_
spare_9_OAI22x1_0     B1     eco3_abort_owed_n
spare_9_OAI22x1_0     B2     eco3_output_or_clear
spare_9_OAI22x1_0     Y      eco3_abort_lost
spare_9_INVx1_0       A      _00223_
spare_9_INVx1_0       Y      eco3_phase_open
spare_9_NOR2x1_0      A      eco3_phase_open
spare_9_NOR2x1_0      B      eco3_abort_lost
spare_9_NOR2x1_0      Y      eco3_abort_keep_n
_85726_               A1     eco3_abort_keep_n

# CLOCK AND SCAN
# The flop hangs on the NoC leaf of out_tagged and skid_valid, 9 um away, takes the scan enable leaf of the flop
# beside it, and joins chain 7 between out_tagged and skid_valid.
spare_9_SDFHx1_0      CLK    clknet_4_4_0_clk_noc_regs
spare_9_SDFHx1_0      SE     scan_enable_leaf_181
spare_9_SDFHx1_0      SI     _00162_
u_egress.skid_valid$_SDFF_PP0_  SI  eco3_abort_owed_n
