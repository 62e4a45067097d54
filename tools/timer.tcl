# laypnr times the inputs of a gate that carry one signal as switching together, which shortens some early
# delays by up to 15 ps. Sign-off's timer does not, so the hand-off timing sessions turn it off.
set_joint_inputs 0
