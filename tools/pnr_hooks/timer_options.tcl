# laypnr times the inputs of one gate that carry the same signal as switching together (set_joint_inputs 1,
# its default), which OpenSTA, the timer of sign-off and of the chip, does not. Synthesis leaves one net on
# two inputs of about 6,000 AO/OA cells (AO32x1 with A2 and A3 joined, the smaller of the cells that give
# that function). Joint timing made such a gate 6 to 12 ps faster than OpenSTA reads it, and the SS view's
# hold arc of req_valid rising 11.70 ps late (run 040). Every stage and view times each input on its own.
set_joint_inputs 0
