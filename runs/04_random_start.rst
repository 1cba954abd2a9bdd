Bench from random start states
==============================

The bench passed its twelve runs from the sign-off command's fixed seed, but
from other random start states (``+verilator+rand+reset+2`` with
``+verilator+seed+77``, commit 48cca6d) the workload, random, core_reset and
config runs failed:

::

    ERROR at 44126.078 ns, clk edge 6069: no track for 4001 cycles while frame 0 waits

The reset synchronizer's output can start low, so the core reset has no
falling edge at power-up. Flip-flops behind a unit clock gate that starts
closed then never run their reset branch in simulation, and the frame
store's free-buffer count stayed at its random value. The RTL assertions also
fired before the first reset had acted (``frame closed into a buffer in
use`` at 4 ns).

Fix (commit 036ab45): each unit's clock gate also opens while its reset is
asserted, and the assertions judge only after the first reset. The five runs
then passed from seeds 5, 17, 77, 99 and 1234, and the twelve runs from the
fixed seed.
