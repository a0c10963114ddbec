# Timer setting of the router's sessions that write the hand-off timing models.
#
# Sign-off's timer times each input of a gate on its own, also where several
# inputs carry one signal. The router's timer by default counts such inputs as
# switching together and adds a delay for it: in release 3.0's top that made
# the AO32x1 stage behind s_axis_tdata[126] 10.8 ps slower at the slow corner
# than sign-off reads it, and the model 8.8 ps pessimistic on stream_in setup.
# Timed input by input, the stage gives sign-off's 62.3 ps.
set_joint_inputs 0
