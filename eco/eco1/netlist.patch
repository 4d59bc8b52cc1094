# ECO 1 (NOT EXISTS): the netlist patch on release 1.2's final database.
#
# It adds the logic of rtl.patch to the released netlist: the not_exists register, its group copy, the trailer's
# copy, bit 53 of the trailer row, and the context decision
#   else if (!not_exists && (build_null || load_null)) result_next = RESULT_EMPTY;
# Synthesis of release 1.2 merged the contexts' decision into three gates that read the held-null flag's group copy
# (its QN): _57798_, _81577_ and _81609_, and two of them read the probe null flag (QN of stage3_null through the
# buffer on net6038). Each of those five pins now reads the flag ORed with not_exists, which is the flag ANDed with
# not not_exists in the inverted sense of QN. The probe engine holds load_head_valid low for a null probe, so a null
# probe in NOT EXISTS survives without walking, as the specification asks.
#
# Names are those of release 1.2's final netlist. flow/eco1/patch.py checks every name, cell type and connection that
# a line takes for granted against that netlist and stops on any difference, then writes the layout script's patch.
# Whether the patched netlist equals the patched RTL is sign-off's equiv check of the ECO configuration, against the
# resynthesized netlist.
#
# Lines:
#   register NAME MASTER CLOCK_PORT D=REF         a new flop; the layout makes it the scan flop of that size
#   cell NAME MASTER OUTPIN PIN=REF ...           a new gate; its output net is the cell's own
#   connect INST.PIN WAS REF                      an existing load pin moves from net WAS to REF
#   replace INST MASTER NAME                      INST (of MASTER) is removed and cell NAME drives its output net
#   insert INST MASTER NAME                       cell NAME drives INST's output net and reads INST's output itself
# A REF is a net of the start netlist, a new cell's NAME, or a register's NAME.QN. Instance and net names are written
# without Verilog's escape.

# MODE REGISTER
# Loaded with BUILD_START's [1] and not [0] when a BUILD_START is taken (_40819_, the load enable that left_outer's
# register uses), cleared by the core reset (net6015 is high out of reset).
#   _05459_ is the ingress head's key bit 1 inverted (QN of entry_0[1]); u_probe_engine.build_start_left_outer is bit 0.
cell mode_mask           OR2x2_ASAP7_75t_L    Y  A=_05459_ B=u_probe_engine.build_start_left_outer
cell mode_keep           NAND2x1_ASAP7_75t_L  Y  A=mode_mask B=_40819_
# not_exists_q drives the mode register's and the trailer copy's next-state gates, which lie about 140 um apart on the
# layout. As an INVx1 it read 0.350 ns at its far pin at sign-off's slow corner (limit 0.32 ns) on the first ECO 1
# run's wires, an INVx3 0.145 ns with the same wires (runs record, ECO 1).
cell not_exists_q        INVx3_ASAP7_75t_L    Y  A=u_probe_engine.u_flags.not_exists$_SDFFE_PN0P_.QN
cell not_exists_d        OA211x2_ASAP7_75t_L  Y  A1=not_exists_q A2=_40819_ B=mode_keep C=net6015
register u_probe_engine.u_flags.not_exists$_SDFFE_PN0P_ DFFHQNx1_ASAP7_75t_L clk_core D=not_exists_d

# GROUP COPY
# One copy, as synthesis left one copy of each null flag; net6662 is the core reset as the group copies' registers
# read it (high in reset).
cell group_d             NOR2x1_ASAP7_75t_L   Y  A=u_probe_engine.u_flags.not_exists$_SDFFE_PN0P_.QN B=net6662
register u_probe_engine.u_flags.group_not_exists[0]$_SDFF_PN0_ DFFHQNx1_ASAP7_75t_L clk_core D=group_d
cell group_q             INVx2_ASAP7_75t_L    Y  A=u_probe_engine.u_flags.group_not_exists[0]$_SDFF_PN0_.QN

# CONTEXT DECISION
cell build_null_gate     OR2x2_ASAP7_75t_L    Y  A=_00067_ B=group_q
cell load_null_gate      OR2x2_ASAP7_75t_L    Y  A=net6038 B=group_q
connect _57798_.A1 _00067_ build_null_gate
connect _81577_.A  _00067_ build_null_gate
connect _81609_.A  _00067_ build_null_gate
connect _81577_.B  net6038 load_null_gate
connect _81609_.B  net6038 load_null_gate

# A null probe in NOT EXISTS now passes the gates above as if it had no null, so it must also see no bucket head, as
# the probe engine's load_head_valid already holds for it. Synthesis folded the probe null into the head-valid terms
# of some contexts' decision through those gates, and reads the raw head-valid bits there: _81600_ is high when the
# head's upper bucket half is not selected (bucket bit 1 low) and its valid bit is low, _81601_ when bit 1 is high and
# that half's valid bit is low. Each now also goes high for a null probe in NOT EXISTS, on its own half.
# u_probe_engine.stage3_null is the probe null flag, _09782_ bucket bit 1 and net6047 its inverse.
cell null_not_exists     AND2x2_ASAP7_75t_L   Y  A=u_probe_engine.stage3_null B=group_q
cell head_low_gate       AO21x1_ASAP7_75t_L   Y  A1=null_not_exists A2=net6047 B=_42410_
cell head_high_gate      AO21x1_ASAP7_75t_L   Y  A1=null_not_exists A2=_09782_ B=_42411_
insert _81600_ AOI211x1_ASAP7_75t_L head_low_gate
insert _81601_ AOI211x1_ASAP7_75t_L head_high_gate

# TRAILER
# The trailer's mode copies load with the same enable as trailer_left_outer (_42065_ is low when they load).
cell trailer_hold        NAND2x1_ASAP7_75t_L  Y  A=u_probe_engine.u_dispatch.trailer_not_exists$_DFFE_PP_.QN B=_42065_
cell trailer_d           OA21x2_ASAP7_75t_L   Y  A1=not_exists_q A2=_42065_ B=trailer_hold
register u_probe_engine.u_dispatch.trailer_not_exists$_DFFE_PP_ DFFHQNx1_ASAP7_75t_L clk_core D=trailer_d

# Row bit 53 into the row store: an array row's bit (net4610 low) while the trailer is not valid (net6692 is
# trailer_valid), the trailer's not_exists copy while it is.
cell row_data_53         OAI22x1_ASAP7_75t_SL Y  A1=net6692 A2=net4610 B1=u_probe_engine.array_row_ready B2=u_probe_engine.u_dispatch.trailer_not_exists$_DFFE_PP_.QN
replace _52294_ NOR2x1_ASAP7_75t_SL row_data_53
