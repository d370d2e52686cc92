run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
synth-lanes8,2026-12-22,uncommitted,synth,,,,,,777030,48608,first synthesis of the full RTL; estimate met 8.51 ns with 0.32 ns spare; 45340 logic cells without buffers and ties
synth-lanes7,2026-12-22,uncommitted,synth,,,,,,,46014,same RTL with LANES=7; 42866 logic cells
synth-lanes6,2026-12-22,uncommitted,synth,,,,,,,43855,same RTL with LANES=6; 40705 logic cells
place-1,2026-12-22,uncommitted,place,-0.911,-8.987,-0.658,0.0992,,953890,,first placement; no timing-driven placement and no repair after it; 19 failing endpoints (16 in u_track_unit)
place-2,2026-12-22,uncommitted,place,0.503,0.0,0.059,0.0998,,931700,,timing-driven global placement and setup repair after placement; repair sized some flops to sg13g2_sdfrbp_2
place-3,2026-12-22,uncommitted,place,0.544,0.0,0.111,0.0997,,909370,53625,flops kept at sg13g2_sdfrbp_1 in repair; CI checks; floorplan check and equivalence pass
cts-1,2026-12-22,uncommitted,cts,0.422,0.0,0.155,,,,,tree from the flow with fan-out 8 leaves; 318 hold buffers; insertion 2.39 ns mean at slow; SRAM clocks not yet early
place-4,2026-12-22,uncommitted,place,0.539,0.0,0.111,0.0997,,909221,53579,scan_en gets only its own four-level tree (1325 placement buffers taken off it); make ci-flow passes
