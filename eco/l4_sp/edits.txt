# Edit table of release 2.3.1 on release 2.3's routed netlist
# instance pin leaves joins
# A spare pin leaves its island's tie net, and an existing pin leaves the net that it drops.
# Output pins keep their nets, which take the new loads. Every existing net that a new pin joins stays
# on M1 to M4 in release 2.3's DEF, so that its old wiring holds and only its new branch is routed.

# Flag register: island 34's first flip-flop, flag = not QN (_017307_)
u_spares.u_island_34.u_flop_a D u_spares.u_island_34.tie_lo _042308_

# Write data bit 5 from its flip-flop's inverted output, through the XOR as an inverter: _018322_.
# The flip-flop's own inverter drives a net with M5 to M7 wiring.
u_spares.u_island_34.u_xor A u_spares.u_island_34.tie_hi _002249_

# Clear term, not (FLAGS write decode and write data bit 5): _018282_
u_spares.u_island_34.u_nand_a A u_spares.u_island_34.tie_hi _073143_
u_spares.u_island_34.u_nand_a B u_spares.u_island_34.tie_hi _018322_

# Reset or clear, not (not core_rst and not clear): _018297_
u_spares.u_island_34.u_nand_b A u_spares.u_island_34.tie_hi net4983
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
u_spares.u_island_34.u_oai B1 u_spares.u_island_34.tie_lo net4915
u_spares.u_island_34.u_oai B2 u_spares.u_island_34.tie_lo _018349_

# Read value bit 5, inverted (net6633): not read bit 5 and not (flag and address 3)
u_spares.u_island_32.u_oai A1 u_spares.u_island_32.tie_lo _017307_
u_spares.u_island_32.u_oai A2 u_spares.u_island_32.tie_lo _067930_
u_spares.u_island_32.u_oai B1 u_spares.u_island_32.tie_lo _077998_
u_spares.u_island_32.u_inv_a A u_spares.u_island_32.tie_lo _040921_
rebuffer6633 A _077998_ _040946_

# Read value bit 16, inverted (_076938_), through one input of its AND5 _136191_: and not address 0,
# the address-0 select _068296_ inverted by island 32's second inverter. The AND5's own output net and the
# select's inverted copy hold M5 wiring, and _074718_ and _068296_ stay on M1 to M4.
u_spares.u_island_32.u_inv_b A u_spares.u_island_32.tie_lo _068296_
u_spares.u_island_32.u_ao A1 u_spares.u_island_32.tie_hi _074718_
u_spares.u_island_32.u_ao A2 u_spares.u_island_32.tie_hi _040953_
u_spares.u_island_32.u_ao B u_spares.u_island_32.tie_hi u_spares.u_island_32.tie_lo
_136191_ A _074718_ _018342_
