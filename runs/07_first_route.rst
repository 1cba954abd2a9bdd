First route and the channel fences
==================================

The first flow to GDS (tree of run 6) routed with no overflow on real tracks
(98 gcell edges over the adjusted capacity, all with free tracks) and no
detailed-routing violation after the first iteration. The sign-off
command's timing checks on it found one pin over its slew limit:

::

    max slew  u_frame_store.u_frame_ram3.u_macro/A_DIN[33]  1.254 ns (limit 0.595, slow)

Hold repair had placed ``hold15637`` below the memory column, 200 um from the
pin, because new cells are legalized outside the channels' exclusive
fences. The same happened to a clock leaf buffer, which drove eight capture
flops from 220 um away and put eight clock pins at 161 ps typical slew
against 150.

Fix: a cell whose loads all lie in one fence is pulled into it after the
tree and after each repair (``flow/channels.tcl``), the ports get buffers at
the start of the tree stage (the sign-off command had found 122 ports
meeting logic directly), and the ECO repairs pin slew again after its hold
repair, with a 20% margin. The next timing sign-off passed all eight timing
checks with setup +0.264 ns and hold +0.109 ns.
