# M7 carries the long top wires over the partitions. Its extracted values on
# the first routed top (596 straight channel nets of about 103 um, median)
# were 20 ohm/um and 0.22 fF/um after pin loads, against the platform's
# 12.5 ohm/um and 0.147 fF/um, so global-route timing read those wires 2.4
# times too fast in RC.
set_layer_rc -layer M7 -resistance 2.0E-02 -capacitance 2.2E-01
