mutants-3: the window copy mutant, killed in 1.0 and argued equivalent in 1.1
=============================================================================

Inputs: commit ab05538 (the merged twelve runs). Commands: ``signoff run signoff/mhd.toml
--only lock,design,bench,gatesim,coverage,mutants`` on the route-10 build (run func-b, 79 min
at 4 threads) and the whole ``signoff run signoff/mhd_eco1.toml --record`` on the ECO's
database (run eco1-c). The draw comes from each expression's text, so both runs drew the same
mutants as mutants-2.

Release 1.0
-----------

Mutant 22 (``rtl/mhd_track.sv:210``, ``map_begin`` inverted as the load of ``bin_window``)
is now caught. The ``tracks`` run holds the track port until a map has taken its first
detection and copied its parameter slot, and releases it so that the map is still taking
detections when the map four numbers later starts its second pulse and rewrites that slot
with another ``BIN_WIN``. The specification keeps the copy until the sweep ends, so the
mutant, which follows the slot, associates the later detections differently::

   22,all,caught,"test=tracks,seed=9","rtl/mhd_track.sv:210: u_track_unit.map_begin inverted
   as the condition of 'end else if (map_begin) begin', in the logic of u_track_unit.bin_window"

func-b: 29 of 30 mutants over all modules and 19 of 20 in control logic were caught (bars 26
and 14). The survivors are number 27 (the integrator's saturation compare, exactly
equivalent, ``runs/mutants-2.rst``) and number 103 (a disabled lane's slot load, caught by the
isolation assertion of ``make isolation-fails``).

Release 1.1
-----------

eco1-c: 28 of 30 and 19 of 20. Mutant 22 survives on the patched RTL (now line 218), with 27
and 103. Under the 1.1 rule it changes no output. The slot of map m is written only when map
m + 4's second pulse starts, which needs fewer than four waiting maps, so map m has been
swept by then and is no longer open.
While map m is open the slot is therefore constant. The mutant reloads its copy from the slot
in every cycle but the one in which the map begins, so the copy can differ only when the map
begins in the cycle right after the previous map's sweep ends; it then holds the previous
map's slot for one cycle, the cycle after that first take. No detection is taken in that
cycle, since the next take comes with the first decision, two cycles after the take, and by
then the copy holds map m's slot. This is an argument from the 1.1 rule, not a proof: a sequential proof
would need the bound on waiting maps as an invariant, and no equivalence run was made for it.
