# ----------------------------------------------------------------------------
# edits_release_1_1.txt  The VECTOR_FULL and ID edit list on release 1.1's base
# ----------------------------------------------------------------------------

# The build and CI do not read this list. At commit 3f39b5b it is
# eco/metal/edits.txt, and `make metal-flow` there applies it to release
# 1.1's base top; the list that this tree applies is edits.txt.

# A cell line gives the cell's role, its master and the signal on each pin.
# Signals:  new:NAME      a new net, named metal_NAME
#           net:NAME      an existing net of the base top
#           reg:REG/PIN   the net on a register's pin
#           d:REG         the net on a register's D pin
#           clock:REG     the clock leaf net of a register
#           tree:SRC:+    the branch of SRC's buffer tree, of SRC's polarity,
#                         nearest to the cell (SRC a register's pin or a port)
# A pin line moves a register's pin onto a signal. A drive line moves the
# driver of a net onto a new net, so that a spare cell can drive the net
# in its place.
#
# Existing nets, as synthesis of release 1.1's base named them:
#   _18083_  write strobe (perform_q and write_q)
#   _38080_  addr_q is STATUS (0x02)
#   _38060_  addr_q is not ID (0x00)

# VECTOR_FULL flag with its scan mux
cell  vector_full    DFFHQNx1  CLK=clock:u_cfg_regs.busy_q  D=new:scan_d  QN=new:vector_full_n
cell  clear_sel_n    NAND2x1   A=net:_18083_  B=net:_38080_  Y=new:clear_sel_n
cell  clear          NOR2x1    A=new:clear_sel_n  B=reg:u_cfg_regs.wdata_q[3]/QN  Y=new:clear
cell  keep           NOR2x1    A=new:vector_full_n  B=new:clear  Y=new:keep
cell  keep_n         INVx1     A=new:keep  Y=new:keep_n
cell  next           AOI21x1   A1=tree:u_vector_buffer.count_q[8]/QN:+  A2=new:keep_n  B=tree:u_reset_ctrl.core_rst_q/QN:+  Y=new:next
cell  scan_en_n      INVx1     A=tree:scan_en:+  Y=new:scan_en_n
cell  mux_scan_n     NAND2x1   A=tree:scan_en:+  B=reg:u_cfg_regs.busy_q/QN  Y=new:mux_scan_n
cell  mux_next_n     NAND2x1   A=new:scan_en_n  B=new:next  Y=new:mux_next_n
cell  mux            NAND2x1   A=new:mux_scan_n  B=new:mux_next_n  Y=new:scan_d
pin   u_cfg_regs.perform_q/SI  new:vector_full_n

# STATUS bit 3 of the read data
drive d:u_cfg_regs.read_data_q[3]  new:read_value3
cell  full_or_level  NAND2x1   A=new:vector_full_n  B=tree:u_vector_buffer.count_q[8]/QN:+  Y=new:full_or_level
cell  status3_n      AOI21x1   A1=net:_38080_  A2=new:full_or_level  B=new:read_value3  Y=new:status3_n
cell  status3        INVx1     A=new:status3_n  Y=d:u_cfg_regs.read_data_q[3]

# ID bit 4 of the read data
drive d:u_cfg_regs.read_data_q[4]  new:read_value4
cell  read4_n        INVx1     A=new:read_value4  Y=new:read4_n
cell  read4          NAND2x1   A=new:read4_n  B=net:_38060_  Y=d:u_cfg_regs.read_data_q[4]
