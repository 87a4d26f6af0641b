# Release 2.1 on release 2.0's spare cells

# Existing nets, by their names in release 2.0's database
# Below, c is irq_hold_count and w the IRQ_STATUS write that the core takes.
tap     _10269_                     _41039_/Y                   # !w, 7 loads before the tap
tap     _02467_                     _56385_/Y                   # |(irq_status & irq_enable)
tap     _25958_                     _59888_/Y                   # !(address == ID || readout_req)
tap     _08015_                     _38554_/Y                   # !readout_req, root of its buffer tree
tap     spare_main_1_0_flop_0_scan  spare_main_1_0_flop_0/Q     # c[0]
tap     spare_main_1_0_flop_1_scan  spare_main_1_0_flop_1/Q     # c[1]
tap     spare_main_2_0_flop_0_scan  spare_main_2_0_flop_0/Q     # c[2]

# Hold counter flops
# main_1_0 is the island nearest the IRQ_STATUS write decode, but it has two
# flops, so c[2] sits in main_2_0, 340 um east, with a buf_4 on each leg.
claim   spare_main_1_0_flop_0
claim   spare_main_1_0_flop_1
claim   spare_main_2_0_flop_0

# Write decode behind the tap
# The tap takes the decode's last free load, so two a21oi, with A1 and A2 left
# on the tie, restore it as inverters. The island's own inverters stay free.
claim   spare_main_1_0_a21oi_1
claim   spare_main_1_0_a21oi_0
net     eco_irq_write               # w
net     eco_irq_write_n             # !w
connect spare_main_1_0_a21oi_1/B1   _10269_
connect spare_main_1_0_a21oi_1/Y    eco_irq_write
connect spare_main_1_0_a21oi_0/B1   eco_irq_write
connect spare_main_1_0_a21oi_0/Y    eco_irq_write_n

# Count decode
claim   spare_main_1_0_nor2_2
claim   spare_main_1_0_nor2_3
claim   spare_main_1_0_nor2_0
claim   spare_main_1_0_xor2_0
claim   spare_main_1_0_nand2_0
claim   spare_main_2_0_buf_0
net     eco_hold_low_none           # !(c[0] | c[1])
net     eco_hold_low_any            # c[0] | c[1]
net     eco_hold_count_2            # c[2], buffered to main_1_0
net     eco_hold_idle               # c == 0
net     eco_hold_low_differ         # c[1] ^ c[0]
net     eco_hold_high_keep_n        # !(c[2] & (c[0] | c[1]))
connect spare_main_1_0_nor2_2/A     spare_main_1_0_flop_0_scan
connect spare_main_1_0_nor2_2/B     spare_main_1_0_flop_1_scan
connect spare_main_1_0_nor2_2/Y     eco_hold_low_none
connect spare_main_1_0_nor2_3/A     eco_hold_low_none
connect spare_main_1_0_nor2_3/Y     eco_hold_low_any
connect spare_main_2_0_buf_0/A      spare_main_2_0_flop_0_scan
connect spare_main_2_0_buf_0/X      eco_hold_count_2
connect spare_main_1_0_nor2_0/A     eco_hold_count_2
connect spare_main_1_0_nor2_0/B     eco_hold_low_any
connect spare_main_1_0_nor2_0/Y     eco_hold_idle
connect spare_main_1_0_xor2_0/A     spare_main_1_0_flop_1_scan
connect spare_main_1_0_xor2_0/B     spare_main_1_0_flop_0_scan
connect spare_main_1_0_xor2_0/X     eco_hold_low_differ
connect spare_main_1_0_nand2_0/A    eco_hold_count_2
connect spare_main_1_0_nand2_0/B    eco_hold_low_any
connect spare_main_1_0_nand2_0/Y    eco_hold_high_keep_n

# Next count
claim   spare_main_1_0_o21ai_0
claim   spare_main_1_0_o21ai_1
claim   spare_main_1_0_nand2_1
claim   spare_main_1_0_buf_1
net     eco_hold_next_0             # w | (!c[0] & c != 0)
net     eco_hold_next_1             # w | (!(c[1] ^ c[0]) & c != 0)
net     eco_hold_next_2             # w | (c[2] & (c[0] | c[1]))
net     eco_hold_next_2_east        # the same, buffered to main_2_0
connect spare_main_1_0_o21ai_0/A1   spare_main_1_0_flop_0_scan
connect spare_main_1_0_o21ai_0/A2   eco_hold_idle
connect spare_main_1_0_o21ai_0/B1   eco_irq_write_n
connect spare_main_1_0_o21ai_0/Y    eco_hold_next_0
connect spare_main_1_0_o21ai_1/A1   eco_hold_low_differ
connect spare_main_1_0_o21ai_1/A2   eco_hold_idle
connect spare_main_1_0_o21ai_1/B1   eco_irq_write_n
connect spare_main_1_0_o21ai_1/Y    eco_hold_next_1
connect spare_main_1_0_nand2_1/A    eco_irq_write_n
connect spare_main_1_0_nand2_1/B    eco_hold_high_keep_n
connect spare_main_1_0_nand2_1/Y    eco_hold_next_2
connect spare_main_1_0_buf_1/A      eco_hold_next_2
connect spare_main_1_0_buf_1/X      eco_hold_next_2_east
connect spare_main_1_0_flop_0/D     eco_hold_next_0
connect spare_main_1_0_flop_1/D     eco_hold_next_1
connect spare_main_2_0_flop_0/D     eco_hold_next_2_east

# alt_irq gate
# The cut is at the input of the buffer wire15955, which drives the alt_irq
# register, so the register's D net keeps its release 2.0 route.
claim   spare_main_1_0_nand2_2
claim   spare_main_1_0_mux2_0
net     eco_irq_hold                # w | c != 0
net     eco_irq_gated               # !hold & |(irq_status & irq_enable)
connect spare_main_1_0_nand2_2/A    eco_irq_write_n
connect spare_main_1_0_nand2_2/B    eco_hold_idle
connect spare_main_1_0_nand2_2/Y    eco_irq_hold
connect spare_main_1_0_mux2_0/A0    _02467_
connect spare_main_1_0_mux2_0/S     eco_irq_hold
connect spare_main_1_0_mux2_0/X     eco_irq_gated
move    wire15955/A                 eco_irq_gated

# ID revision
# Two read-multiplexer pins trade nets, so no gate is needed and both nets
# keep their load counts. Bit 0's nand2 drops the address-0 term for
# !readout_req, and bit 1's nand4 takes the address-0 term in its place.
move    _60801_/A                   _08015_
move    _60733_/B                   _25958_
