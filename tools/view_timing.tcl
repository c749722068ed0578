# GATE INPUTS
# OpenSTA, which sign-off and the model check run, times the inputs of a gate one by one, even where one signal
# reaches several of them. The router's timer takes such inputs as switching together by default, which left the
# SS model's hold at in_last and out_ready 15.6 and 14.9 ps worse than flat timing on route-9.
set_joint_inputs 0
