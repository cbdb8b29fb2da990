# laypnr times the inputs of one gate that carry the same signal as switching together (set_joint_inputs 1,
# its default), which OpenSTA, the timer of sign-off and of the chip, does not. Where the polarity step leaves
# one net on two pins of an AO/OA cell (OA332x1 A2 and A3 under u_page_table), that made the gate 6 to 12 ps
# faster than OpenSTA reads it, and the SS view's hold arc of req_valid rising 11.70 ps late (run 040). The
# views time each input on its own, as OpenSTA does.
set_joint_inputs 0
