# EXISTING NETS
net beat_valid_n    u_top_in.part_valid QN
net beat_sym_n      u_top_in.part_sym QN
net beat_train_n    u_top_in.part_train QN
net valid20_n       u_cpe.valid[20] QN
net reset           u_reset.clk_rst_n QN
net bypass_n        u_apb.cfg_control[0] QN
net control_hold_n  u_apb.cfg_control[1] QN
net read_id_n       u_apb.read_id QN
net prdata0_terms   _16748_ Y
net prdata1_terms   _16751_ Y
net prdata1         _16752_ Y

# NEW REGISTERS
flop u_cpe.beat_count[0]    D=count0_next      QN=count0_n
flop u_cpe.beat_count[1]    D=count1_next      QN=count1_n
flop u_cpe.beat_count[2]    D=count2_next      QN=count2_n
flop u_cpe.beat_count[3]    D=count3_next      QN=count3_n
flop u_cpe.beat_count[4]    D=count4_next      QN=count4_n
flop u_cpe.beat_count[5]    D=count5_next      QN=count5_n
flop u_cpe.beat_count[6]    D=count6_next      QN=count6_n
flop u_cpe.symbol_bad       D=symbol_bad_next  QN=symbol_bad_n
flop u_cpe.load_bad         D=load_bad_next    QN=load_bad_n
flop u_cpe.phasor_meaning   D=meaning_next     QN=meaning_n

# BEAT COUNT
# Bit 0 counts every beat after beat 0. The upper bits count only where bit 0
# carries (change, carry0_n), so their carries are products of bits 1 and up,
# taken in pairs to keep the paths short, and the same products give the last
# two beats. change and carry0_n reach the six groups of the upper bits' OAI22
# cells, which an x1 gate drives over the slew limit, so spare buffers drive
# them.
INV   count_valid      A=beat_valid_n  Y=beat_valid
INV   count_valid_n    A=beat_valid    Y=valid_n
INV   count_sym        A=beat_sym_n    Y=beat_sym
INV   count_bit0       A=count0_n      Y=count0
INV   count_bit1       A=count1_n      Y=count1
NAND2 count_step       A=beat_valid    B=beat_sym_n   Y=step_n
NOR2  count_step_true  A=valid_n       B=beat_sym     Y=step
AOI22 count_change     A1=valid_n      A2=valid_n      B1=beat_sym_n B2=count0_n    Y=change_source
BUF   count_change_drive A=change_source Y=change
NAND2 count_carry0     A=step          B=count0       Y=carry0_source
BUF   count_carry0_drive A=carry0_source Y=carry0_n
NOR2  count_ones12     A=count1_n      B=count2_n     Y=ones12
NOR2  count_ones34     A=count3_n      B=count4_n     Y=ones34
NOR2  count_ones56     A=count5_n      B=count6_n     Y=ones56
INV   count_ones12_n   A=ones12        Y=ones12_n
INV   count_ones34_n   A=ones34        Y=ones34_n
INV   count_ones56_n   A=ones56        Y=ones56_n
NAND2 count_ones14     A=ones12        B=ones34       Y=ones14_n
NOR2  count_ones13     A=ones12_n      B=count3_n     Y=ones13
NOR2  count_ones14_true A=ones12_n     B=ones34_n     Y=ones14
NOR2  count_ones15     A=ones14_n      B=count5_n     Y=ones15
XOR2  count_toggle2    A=count2_n      B=count1       Y=toggle2_n
XOR2  count_toggle3    A=count3_n      B=ones12       Y=toggle3_n
XOR2  count_toggle4    A=count4_n      B=ones13       Y=toggle4_n
XOR2  count_toggle5    A=count5_n      B=ones14       Y=toggle5_n
XOR2  count_toggle6    A=count6_n      B=ones15       Y=toggle6_n
OAI22 count_next0      A1=beat_valid   A2=count0_n    B1=step_n      B2=count0      Y=count0_next
OAI22 count_next1      A1=change       A2=count1_n    B1=carry0_n    B2=count1      Y=count1_next
OAI22 count_next2      A1=change       A2=count2_n    B1=carry0_n    B2=toggle2_n   Y=count2_next
OAI22 count_next3      A1=change       A2=count3_n    B1=carry0_n    B2=toggle3_n   Y=count3_next
OAI22 count_next4      A1=change       A2=count4_n    B1=carry0_n    B2=toggle4_n   Y=count4_next
OAI22 count_next5      A1=change       A2=count5_n    B1=carry0_n    B2=toggle5_n   Y=count5_next
OAI22 count_next6      A1=change       A2=count6_n    B1=carry0_n    B2=toggle6_n   Y=count6_next

# LAST TWO BEATS
# Both polarities come straight from the products, so that neither waits for
# an inverter.
NOR2  last_ones        A=ones14_n      B=ones56_n     Y=ones16
NAND2 last_beats_n     A=step          B=ones16       Y=last_n
NAND2 last_step56      A=step          B=ones56       Y=step56_n
NOR2  last_beats       A=step56_n      B=ones14_n     Y=last

# CLASS OF THE NEXT LOAD
INV   load_bad_true    A=load_bad_n    Y=load_bad
NAND2 load_class       A=count0_n      B=symbol_bad_n Y=class_bad
AOI22 load_select      A1=last         A2=class_bad   B1=last_n      B2=load_bad    Y=load_select_n
NOR2  load_reset       A=reset         B=load_select_n Y=load_bad_next
NOR2  symbol_start     A=valid_n       B=beat_sym_n   Y=start
INV   symbol_start_n   A=start         Y=start_n
AOI22 symbol_select    A1=start        A2=beat_train_n B1=start_n    B2=symbol_bad_n Y=symbol_select
INV   symbol_select_n  A=symbol_select Y=symbol_select_n
NAND2 symbol_over      A=last          B=count0       Y=over_n
AOI22 symbol_reset     A1=reset        A2=reset       B1=symbol_select_n B2=over_n Y=symbol_bad_next

# PHASOR MEANING
INV   meaning_true     A=meaning_n     Y=meaning
INV   valid20_true     A=valid20_n     Y=valid20
INV   control_hold     A=control_hold_n Y=control_hold
INV   running          A=reset         Y=running
NAND2 meaning_keep     A=valid20       B=control_hold_n Y=keep
NAND2 meaning_good     A=bypass_n      B=load_bad     Y=good
AOI22 meaning_select   A1=meaning      A2=keep        B1=valid20     B2=good        Y=meaning_select_n
NAND2 meaning_reset    A=running       B=meaning_select_n Y=meaning_next
AOI22 load_hold        A1=control_hold A2=meaning     B1=control_hold B2=load_bad   Y=hold_n

# ID READ
NAND2 read_id_bit1     A=prdata1_terms B=read_id_n    Y=prdata1

# CUTS
# The stage 21 load term takes the new hold. ID bit 0 loses its read term, so
# the OA211's third input joins its second. _16752_ gives its net to the
# NAND2 and is left without a load.
cut _18724_ B2 hold_n
cut _16749_ C  prdata0_terms
cut _16752_ Y  -
