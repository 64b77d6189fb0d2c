source flow/sou_admission-compact/setup.tcl

# the strip keeps release 1.2's width, set by a register file, the room for
# its hold buffers and the ingress wires, and takes its height from its
# cells at 53%; the derivative's taller top leaves room above and below it
