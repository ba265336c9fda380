# deliberate fault: in a mapped netlist the m_axis_tvalid register loses its
# reset, which the four-state reset simulation must catch. Use:
#   sed -f tests/faults/netlist_tvalid_no_reset.sed NETLIST > BAD.v
#   scripts/xsim.sh --netlist BAD.v
/u_report\.m_axis_tvalid\$_DFF_PN0_ /,/);/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
