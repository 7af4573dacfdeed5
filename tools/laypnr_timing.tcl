# The sign-off timer takes a gate's inputs one at a time, while this router's
# timer adds delay where several inputs of one gate switch together (26 ps on
# the lanes' adders under the modes' case analysis). The own timing checks
# turn that off, so that they read as sign-off does.
set_joint_inputs 0
