# EXISTING NETS
# The port registers stand at the west edge. Their buffered copies at the
# column stage serve the patch, so that no long wire loads their outputs.
net port_sym_n      rebuffer13861 Y
net port_valid_n    load_slew12916 Y
net start_next      _28231_ Y
net beat_valid_n    u_top_in.part_valid QN
net beat_sym_n      u_top_in.part_sym QN
net count0          _18338_ Y
net count1          _18337_ Y
net count2_n        u_cpe.beat_count[2] QN
net count3_n        u_cpe.beat_count[3] QN
net count456        _28202_ Y
net count01         _18339_ Y
net enable_old      _28206_ Y
net reset           load_slew12914 Y
net running         _17630_ Y
net hold_load       _17629_ Y
net value_load      _17626_ Y
net read_status_n   u_apb.read_status QN
net read_id_n       u_apb.read_id QN
net prdata0_terms_n _16866_ Y

# NEW REGISTERS
flop u_cpe.drop_seen     D=drop_kept   QN=drop_seen_n
flop u_apb.long_symbol   D=long_next   QN=long_n
flop u_apb.long_hold     D=hold_next   QN=long_hold_n
flop u_apb.long_value    CLOCK=apb_clk D=value_next QN=long_value_n

# FULL SYMBOL
# enable_old, the class registers' old load enable, is a beat without in_sym
# at the column stage's output with count bits 6 to 1 set, or the reset. The
# symbol is full then, or when no beat is there and all seven bits are set.
# The reset's share of it reaches only terms that the reset masks again.
INV   full_upper     A=enable_old   Y=upper_n
NOR2  full_pair      A=count2_n     B=count3_n     Y=count23
NAND2 full_rest      A=count456     B=count01      Y=rest_n
NAND2 full_idle      A=count23      B=beat_valid_n Y=idle_n
OAI22 full           A1=upper_n     A2=upper_n     B1=rest_n     B2=idle_n     Y=full

# DROP
# For a beat without in_sym the start gate accepts a valid beat once started,
# and the start register's next value is the start flag out of reset. These
# give the drop with the reset in it, since the column stage's own refusal
# term has wires on M7.
NAND2 drop_late      A=port_sym_n   B=full         Y=late_n
NOR2  drop_beat      A=port_valid_n B=late_n       Y=valid_late
NAND2 drop_started   A=valid_late   B=start_next   Y=drop_n
INV   drop_kept      A=drop_n       Y=drop_kept

# COLUMN STAGE
# Only the column stage's valid, sym and train terms take the drop, through
# the reset input of their common OR, which keeps the port registers' long
# path at its length. The start flag needs none, since a beat is dropped only
# after the start.
NAND2 accept_stop    A=running      B=late_n       Y=stop

# CLASS OF THE NEXT LOAD
# The dropped beat takes the place of the 129th in the class registers. The
# load class and the symbol class now give the last beat and beat 0 priority
# over it, as their own terms did not need while the two could not meet.
# The column stage's path through full_upper sets the slack of the change,
# so the class terms take the old enable through an inverter of their own.
INV   class_upper    A=enable_old   Y=class_upper_n
NOR2  class_last     A=class_upper_n B=count0      Y=beat_last
OAI22 class_enable   A1=class_upper_n A2=count0    B1=drop_seen_n B2=drop_seen_n Y=load_enable
INV   class_enable_n A=load_enable  Y=load_enable_n
NAND2 class_reset    A=load_enable_n B=running     Y=enable
NOR2  class_start    A=beat_valid_n B=beat_sym_n   Y=symbol_start

# LONG AND ITS STATUS BITS
AOI22 long_set       A1=reset       A2=reset       B1=long_n     B2=drop_n     Y=long_next
INV   long_hold_load A=hold_load    Y=hold_load_n
AOI22 long_hold_next A1=hold_load   A2=long_n      B1=hold_load_n B2=long_hold_n Y=hold_next
INV   long_value_load A=value_load  Y=value_load_n
AOI22 long_value_next A1=value_load A2=long_hold_n B1=value_load_n B2=long_value_n Y=value_next

# READ DATA
NOR2  read_long      A=read_status_n B=long_value_n Y=prdata4
NAND2 read_id_bit0   A=prdata0_terms_n B=read_id_n Y=prdata0

# CUTS
# The OR of the column stage's terms takes the late drop with the reset. The
# class registers' load enable moves to the new one, and its old driver
# _28206_ feeds the full-symbol term alone. _28204_ (the old 129th-beat
# decode) and _16867_ (ID bit 0's old inverter) are left without loads.
# apb_prdata[4] leaves its tie cell's buffer net for LONG's read term. No
# net that the patch touches has wires on M7 or the vias to it.
cut _28195_ B  stop
cut _28205_ B  beat_last
cut _28207_ A  enable
cut _28208_ A2 enable
cut _28236_ B  drop_seen_n
cut _28238_ B  symbol_start
cut _28285_ A  prdata4
cut output11963 A prdata0
