# registers whose next state the patch changes, and the two that it adds
u_core.u_regs.irq_status[6]
u_core.u_regs.irq_enable[6]
u_core.u_regs.alt_irq
u_core.u_spi.read_word[6]
u_core.u_spi.read_word[16]
u_core.u_spi.read_word[17]
u_core.u_spi.read_word[18]
u_core.u_spi.read_word[19]
u_core.u_spi.read_word[20]
u_core.u_spi.read_word[21]
u_core.u_spi.read_word[22]
u_core.u_spi.read_word[23]
u_core.u_spi.read_word[24]
u_core.u_spi.read_word[25]
u_core.u_spi.read_word[26]
