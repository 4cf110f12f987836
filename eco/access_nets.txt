# Pins of the base whose nets lose their wires in the port-chain stage
# (port_chains.tcl) and the ECO stage before detailed routing, so that the
# router routes them again with the changed nets. A pin is named rather
# than its net, since the net names that buffering gives change with every
# synthesis while the register names follow the RTL.
# On release 1.1's base every detailed routing of the revision stopped with
# DRT-1231 on a pin of one net that the change did not touch, and passed
# once its wires were off. On the new base (run 016) the first pass stopped
# so after 30 minutes, in the router's third iteration, on the scan enable
# pin below (its net was net4098); the second pass, with its wires off,
# routed clean. The stage still takes off
# the wires of any further net that the router names so, in a new pass.
# The port-chain stage's first routing on run 021's base stopped so on the
# same pin (run 022), and its first routing on run 023's base on the
# second pin below, one minute into the router's first pass.
u_estimator/u_queue/entry[4].early[9]/SE
u_estimator/u_queue/entry[18].early[0]/D
