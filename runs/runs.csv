run,block,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization,slvt_share,note
001_first_outline,ntt_part,3_place,-198.5,-354168.3,-10.4,,,6922.4,47557,0.5383,0.1839,first synthesis and placement at 184.896 x 151.2 um
002_first_route,ntt_part,5_route,-221.9,-794372.6,6.0,0,0,6968.7,47204,0.6005,0.0972,176.256 x 142.56 um; test port paths lead setup
003_test_paths,ntt_part,5_route,-46.1,-422.4,5.4,0,0,6898.4,47083,0.5977,0.1111,trial with test port paths cut in scratch constraints; before the routed repair
004_chain_fan,ntt_part,5_route,0.8,0.0,-58.2,0,0,6897.5,47039,0.5976,0.1282,test budgets in the layout mode; chains fan out from their ports
005_top_first_place,ntt_top,4_cts,-48.0,-4935.5,10.3,,,6430.8,45694,0.8437,0.1698,first top floorplan and placement; clock tree by the stock builder
006_route_margin,ntt_part,4_cts,-9.9,-24.2,-55.5,,,6757.0,45023,0.592,0.0897,global route overflow after the repair on routed estimates; stage shown is the last that passed
007_top_clock_route,ntt_top,5_route,-79.1,-27084.9,3.3,0,219,8388.5,68614,0.8542,0.2526,"plan's trunk and partition gates, delayed spine trees; 10,000 repair buffers on nets into and over partitions; DRC at the north pins"
008_staggered_tile_store,ntt_part,5_route,16.2,0.0,7.6,0,0,6836.8,45084,0.5948,0.1714,tile banks flush north and south in turn; scan input floor of half a cycle
009_top_crosstalk_off,ntt_top,5_route,-98.9,-17418.0,7.0,0,219,7692.4,65027,0.8505,0.15,"crosstalk repair off at the top, one spine delay stage, north pins spread; DRC at the north pins remains"
010_top_routed,ntt_top,5_route,-3.2,-18.4,5.2,0,0,7289.2,59116,0.8483,0.1955,"north pins turned along M5 and M7; partition views of run 008; routed clean, flat insertion 506-553 ps"
011_supply_and_eco,ntt_part,5_route,0.1,0.0,8.7,0,0,6843.9,45678,0.5951,0.1343,port buffers; register files on supply crossings with wider M6; SLVT and scan output ECO
012_top_fresh_build,ntt_top,4_cts,,,,120%,,,,,,"clean checkout with the partition views of run 011; global routing overflows in the middle of the spine"
013_wider_spine,ntt_top,5_route,3.7,0.0,6.5,0,0,7614.9,64652,0.8273,0.153,"spine 50.544 um from a clean build; routed clean; whole sign-off open on port slack, port skew, clock port buffers and drop"
014_spine_tree,ntt_top,5_route,3.0,0.0,5.6,0,0,7602.4,61218,0.8272,0.2323,"spine tree from the trunk centre, clock port buffers, sign-off-mode repair rounds with link hold cells"
015_denser_grid,ntt_top,5_route,-118.9,-26081.1,1.4,0,0,8033.8,66954,0.8295,0.156,"trial top grid with M8 pairs at a third of the bump pitch and added M7 straps; drop met, setup lost; set aside"
016_link_registers_in_spine,ntt_top,5_route,12.7,0.0,7.5,0,0,6887.7,52746,0.8235,0.2006,"link port registers in the spine, M8 pairs at a third of the bump pitch, V6 cut pitch, free tree two buffers, port clock and slow shift rounds; whole sign-off open on VDD drop, one port register and the kit pins"
017_spine_moves,ntt_top,5_route,-10.6,-19.6,5.1,0,0,6884.4,52694,0.8235,0.2004,"figures of the routing session before its repair rounds (sign-off after them: setup +12.8 ps, hold +2.1 ps, 52,744 cells); link port register far west of the spine and large clock buffers off the spine's edge strips moved on the routed top; whole sign-off open only on the kit-pin M4 width markers"
018_via_pads,ntt_top,6_final,12.8,0.0,2.1,0,0,6887.2,52744,0.8235,0.2004,"M4 pads of the partition's vias onto the SRAM supply bars cut from 96 to 72 nm in the partition's final stage; layout stages of run 017; whole sign-off passes at both levels (top 30 checks, partition 28)"
019_spine_delay,ntt_top,5_route,10.1,0.0,1.1,0,0,7324.7,58800,0.8258,0.1287,"sign-off figures; spine trees behind two delay stages and the APB tree behind six, link_trim round (268 hold cells removed) and scan-step delay cells in the slow shift round; whole top sign-off passes (run with --record), flat timing and all own checks pass"
020_register_file_scan_steps,ntt_top,6_final,10.1,0.0,13.0,0,0,7325.1,58807,0.8258,0.1286,"sign-off figures; shift_steps round adds 7 delay cells at scan inputs of spine registers fed from the register file (shift hold at FF +1.1 to +13.0 ps); whole top sign-off passes (30 checks, record included), all own checks pass"
021_router_hooks,ntt_top,5_route,-3.8,-18.8,12.5,0,0,7331.2,58886,0.8258,0.1272,"figures of the routing stage before its repair rounds (sign-off after them: setup +10.1 ps, hold +13.0 ps, 58,807 cells); clean rebuild with the router's own commands in hooks, final DEFs identical to run 020, both levels SIGNOFF PASS"
022_shift_scan_enable,ntt_part,5_route,0.1,0.0,8.7,0,0,6844.2,45679,0.5951,0.1343,"scan_in floor 60 ps in every mode and scan_en free in shift; flow adds one cell; whole sign-off passes (28 checks) with setup +4.5 ps and hold +7.3 ps, timed endpoints 59,260"
022_shift_scan_enable,ntt_top,5_route,-3.2,-3.2,5.4,0,0,6757.7,50147,0.8228,0.152,"figures of the routing stage before its repair rounds (sign-off after them: setup +10.4 ps, hold +12.2 ps func and +14.8 ps shift at FF, 54,813 cells); scan_en free in shift, port clock round bounded to 100 um of moved wire per parent net; whole sign-off passes (29 checks), all own checks pass"
