# spare cell of the ECO's final netlist, and the register of the patched synthesis that it holds
spare_ring_0_dffhqnx1_0 u_bridge_ring.echo_low_q$_DFF_P_
