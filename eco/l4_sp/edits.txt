# Edit table of release 2.3.1 on release 2.3's routed netlist
# instance pin leaves joins
# A spare pin leaves its island's tie net, and an existing pin leaves the net that it drops.
# Output pins keep their nets, which take the new loads.

# Flag register: island 34's first flip-flop, flag = not QN (_017307_)
u_spares.u_island_34.u_flop_a D u_spares.u_island_34.tie_lo _042308_

# Clear term, not (FLAGS write decode and write data bit 5): _018282_
u_spares.u_island_34.u_nand_a A u_spares.u_island_34.tie_hi _073143_
u_spares.u_island_34.u_nand_a B u_spares.u_island_34.tie_hi _031184_

# Reset or clear, not (not core_rst and not clear): _018297_
u_spares.u_island_34.u_nand_b A u_spares.u_island_34.tie_hi net5056
u_spares.u_island_34.u_nand_b B u_spares.u_island_34.tie_hi _018282_

# No slot ends a step not converged: _018349_ = nor(slot 0, slot 1) and nor(slot 2, slot 3)
u_spares.u_island_34.u_nor_a A u_spares.u_island_34.tie_lo _076792_
u_spares.u_island_34.u_nor_a B u_spares.u_island_34.tie_lo _074836_
u_spares.u_island_34.u_inv_a A u_spares.u_island_34.tie_lo _074987_
u_spares.u_island_34.u_nor_b A u_spares.u_island_34.tie_lo _074903_
u_spares.u_island_34.u_nor_b B u_spares.u_island_34.tie_lo _042319_
u_spares.u_island_34.u_ao A1 u_spares.u_island_34.tie_hi _042294_
u_spares.u_island_34.u_ao A2 u_spares.u_island_34.tie_hi _042281_
u_spares.u_island_34.u_ao B u_spares.u_island_34.tie_hi u_spares.u_island_34.tie_lo

# Next state: not ((reset or clear or not flag) and (core_rst or no step not converged))
u_spares.u_island_34.u_oai A1 u_spares.u_island_34.tie_lo _018297_
u_spares.u_island_34.u_oai A2 u_spares.u_island_34.tie_lo _017307_
u_spares.u_island_34.u_oai B1 u_spares.u_island_34.tie_lo net4894
u_spares.u_island_34.u_oai B2 u_spares.u_island_34.tie_lo _018349_

# Read value bit 5, inverted (net6633): not read bit 5 and not (flag and address 3)
u_spares.u_island_32.u_oai A1 u_spares.u_island_32.tie_lo _017307_
u_spares.u_island_32.u_oai A2 u_spares.u_island_32.tie_lo _067930_
u_spares.u_island_32.u_oai B1 u_spares.u_island_32.tie_lo _077998_
u_spares.u_island_32.u_inv_a A u_spares.u_island_32.tie_lo _040921_
rebuffer6633 A _077998_ _040946_

# Read value bit 16, through its inverter _136192_: not read bit 16 and not address 0
u_spares.u_island_32.u_ao A1 u_spares.u_island_32.tie_hi _076938_
u_spares.u_island_32.u_ao A2 u_spares.u_island_32.tie_hi _068297_
u_spares.u_island_32.u_ao B u_spares.u_island_32.tie_hi u_spares.u_island_32.tie_lo
_136192_ A _076938_ _018342_
