mutants-2: the surviving mutants
================================

Inputs: commit 8db9815. Command: ``signoff run signoff/mhd.toml --only
lock,design,bench,coverage,mutants`` (the CI subset, output in
``build/signoff/func-a``), which passed: 28 of 30 mutants over all modules and 19 of 20 in
control logic were caught, against bars of 26 and 14, with equivalent and set-aside mutants
replaced by new draws. Three survived. Each is answered below; none of the design or the draw was changed
for them.

rtl/mhd_integrate.sv:55, bit 4 inverted in ``sum > 32767`` (number 27)
--------------------------------------------------------------------

The saturation test takes the 17-bit two's complement sum of two 16-bit values, so the sum
lies in -65,536 to 65,534. ``sum > 32767`` holds exactly when bit 16 is 0 and bit 15 is 1,
and no other bit takes part. Inverting bit 4 before the compare therefore changes no result
for any input: the mutant is equivalent. We checked it over all 131,072 values of the sum::

   python3 -c "print(sum((s > 32767) != ((s ^ 16) > 32767) for s in range(-65536, 65536)))"
   0

The sign-off proof gave up on it because the compare sits inside the integrator's loop with
the banks around it.

rtl/mhd_seq.sv, a disabled lane's coefficient slot load stuck at 1 (number 103)
---------------------------------------------------------------------------------

Its extra loads are overwritten before use, so no port shows it; the specification's
Operand isolation rule forbids them. ``tb/mhd_isolation.sv`` asserts that rule in the
project's own bench runs, and ``make isolation-fails`` applies this mutant to a copy of the
RTL and sees the run masks stop::

   %Error: mhd_isolation.sv:118: Assertion failed in
   mhd_tb.dut.u_isolation.g_memory_check[1].g_slot_check[0].a_slot_off:
   memory 1 slot 0 (lane 7) is off and its coefficient register loaded

The sign-off mutant check runs only the sign-off bench, which may not look inside the
design, so it still lists this mutant as a survivor.

rtl/mhd_track.sv:210, ``map_begin`` inverted as the load of ``bin_window`` (number 22)
-------------------------------------------------------------------------------------

New with the per-map parameter slots. With the mutant, ``bin_window`` follows the slot of
``next_map`` on every cycle instead of copying it when the map starts. ``bin_window`` is read
only while the map's detections are associated. The slot of map n is written when map n's
second pulse starts, before its first detection, and next when map n + 4's second pulse
starts. Once map n has begun, its detections are taken as the detector emits them (the
unit waits only on a sweep of an earlier map, which must end before map n begins), so the
last one is taken within the second pulse of map n plus 64 cycles, long before map n + 4.
The slot is therefore unchanged over every cycle in which ``bin_window`` is read, and the
mutant changes no output. This is an argument from the pulse timing, not a proof; the
sign-off proof did not decide it within its minute.
