# Timer settings of the hand-off sessions

# Time a gate's inputs one by one, as the sign-off's timer does. By default
# laypnr times inputs that carry one signal as switching together, which
# added 10.1 ps at the AO33 gate that ends the shift-mode reset path of
# release 1.4 (three of its inputs take the reset), so the views read that
# bound 7.3 ps under the sign-off's.
set_joint_inputs 0
