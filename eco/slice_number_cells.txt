# Revision B1's change as spare cells: the slice counter and the four OR
# terms onto header word 1's bits 39:36. One cell a line: its name in the
# change, the spare kind, and pin=signal pairs. Signals in capitals are found
# in revision B's netlist by query (flow/scripts/slice_number_eco.tcl):
#   BACK_VALID_N  back_valid's complement (the register's QN)
#   HEADER1_N     not header word 1 at the back stage (back_kind != 1)
#   RESET         the core reset as the merger sees it
#   CUT36..CUT39  one input net of the AND3 that forms the complement of
#                 back_data[k]; the change ANDs the field's complement
#                 into it, which ORs the field onto back_data[k]
#   SINK36..39    the AND3 input pin that the cut net fed
# Lower-case signals are the change's own nets. A flop's QN net is its
# scan link and keeps its name; the flops hold the count as it is.
#
# The advance (back_kind's decode) and the core reset come late, so each
# acts through the last gates before the flops: the advance selects
# between the count and its step, in complement, and the reset clears:
#   next_k = not RESET and (advance ? step_k : count_k)
# The step goes from 15 to 1, never to 0.

# Where the cells may stand. The field's cells lie on the read data's path
# to the queue and the port, so they take the four groups nearest the AND3s
# (x = 277 and 328 um), and each bit's flop stands in or beside its field's
# group. The rest go where the placement and the timer's refinement find
# room.

# counter registers on spare flops (clock and scan as placed)
count0        flop    D=next0 QN=count0_n in=g05
count1        flop    D=next1 QN=count1_n in=g14
count2        flop    D=next2 QN=count2_n in=g15
count3        flop    D=next3 QN=count3_n in=g07

# advance as header word 1 passes the back stage, driven to the four
# selects in both senses by four-times inverters
advance       nor     A=BACK_VALID_N B=HEADER1_N Y=advance
advance_inv   inv_x4  A=advance Y=advance_n
advance_buf   inv_x4  A=advance_n Y=advance_x

# the count, true, for the step's gates, so that each flop drives only its
# own bit's inverter, select and field (bit 2's step and carry take it in
# complement)
count0_inv    inv     A=count0_n Y=count0
count1_inv    inv     A=count1_n Y=count1
count3_inv    inv     A=count3_n Y=count3

# carries of the step, kept off the inverters: carry2_n = not (bits 0 and
# 1 set), carry3 = bits 0 to 2 set
carry2_nand   nand    A=count0 B=count1 Y=carry2_n
carry3_nor    nor     A=carry2_n B=count2_n Y=carry3

# the step's complement, bit by bit: XNOR(a, b) is OAI21(a, b, NAND(a, b)),
# and bits 0 and 1's NAND is carry2_n. Bit 0 is set after 15, so its
# complement is count0 and not all ones.
step0_aoi     aoi     A1=carry3 A2=count3 B=count0_n Y=step0_n
step1_oai     oai     A1=count1 A2=count0 B=carry2_n Y=step1_n
step2_nand    nand    A=count2_n B=carry2_n Y=both2_n
step2_oai     oai     A1=count2_n A2=carry2_n B=both2_n Y=step2_n
step3_nand    nand    A=count3 B=carry3 Y=both3_n
step3_oai     oai     A1=count3 A2=carry3 B=both3_n Y=step3_n

# select, in complement, and the core reset's clear
pick0_mux     mux     A1=advance_x A2=step0_n B1=advance_n B2=count0_n Y=pick0_n
pick1_mux     mux     A1=advance_x A2=step1_n B1=advance_n B2=count1_n Y=pick1_n
pick2_mux     mux     A1=advance_x A2=step2_n B1=advance_n B2=count2_n Y=pick2_n
pick3_mux     mux     A1=advance_x A2=step3_n B1=advance_n B2=count3_n Y=pick3_n
next0_nor     nor     A=RESET B=pick0_n Y=next0
next1_nor     nor     A=RESET B=pick1_n Y=next1
next2_nor     nor     A=RESET B=pick2_n Y=next2
next3_nor     nor     A=RESET B=pick3_n Y=next3

# the field onto header word 1: cut_k' = cut_k and not (header1 and count_k)
field36_oai   oai   A1=HEADER1_N A2=count0_n B=CUT36 Y=field36_n in=g05
field36_inv   inv   A=field36_n Y=SINK36 in=g05
field37_oai   oai   A1=HEADER1_N A2=count1_n B=CUT37 Y=field37_n in=g14
field37_inv   inv   A=field37_n Y=SINK37 in=g14
field38_oai   oai   A1=HEADER1_N A2=count2_n B=CUT38 Y=field38_n in=g15
field38_inv   inv   A=field38_n Y=SINK38 in=g15
field39_oai   oai   A1=HEADER1_N A2=count3_n B=CUT39 Y=field39_n in=g06
field39_inv   inv   A=field39_n Y=SINK39 in=g06

# The carries lie on the change's longest path, seven gates from the flops
# back to them, so their nets count three times in placement.
weight 3 count0 count1 count3 carry2_n carry3 both2_n both3_n
weight 3 step0_n step1_n step2_n step3_n pick0_n pick1_n pick2_n pick3_n
