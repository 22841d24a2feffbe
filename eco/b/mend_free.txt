# Nets whose wires the first mend stage of ECO B removes, so that its route takes them again (eco/mend.tcl).
# None is named: ECO B has not been signed off on this base yet.
