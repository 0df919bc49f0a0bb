class,cells,internal_mw,switching_mw,leakage_mw,total_mw,share_pct,drives
clock tree,461,2.48092,2.35250,0.01163,4.84505,3.80,BUFx12f_SL 229; INVx5_R 35; BUFx16f_SL 31; INVx4_L 28; INVx2_R 25; BUFx4f_SL 22
flops,4459,6.06049,0.38195,0.00619,6.44863,5.06,SDFHx1_R 4292; SDFHx2_SL 165; DFFHQNx1_R 1; DFFHQNx2_R 1
hold and delay,2776,0.28272,0.19625,0.00007,0.47904,0.38,HB4xp67_R 2741; HB1xp67_R 25; HB4xp67_L 7; HB3xp67_L 2; BUFx2_R 1
repair buffers,156,0.00584,0.02065,0.00011,0.02660,0.02,BUFx2_R 78; BUFx3_R 26; BUFx6f_R 15; BUFx16f_R 6; BUFx8_R 6; BUFx12f_R 5
port buffers,5407,1.16449,2.69108,0.00043,3.85601,3.03,BUFx2_R 5369; BUFx6f_R 35; BUFx4_R 2; BUFx6f_L 1
spine repeaters,1453,0.08586,0.08372,0.05271,0.22229,0.17,BUFx12f_SL 696; BUFx4_R 256; BUFx12f_L 144; BUFx12f_R 139; INVx1_R 60; BUFx8_R 32
other logic,16132,0.98201,1.40472,0.00173,2.38846,1.87,INVx1_R 2731; OA21x2_R 1855; NAND2x1_R 1401; BUFx2_R 1159; OA211x2_R 1145; AND2x2_R 1096
spares,483,0.00000,0.00000,0.00007,0.00007,0.00,TIELOx1_R 184; SDFHx1_R 46; AO22x1_R 23; AOI22x1_R 23; BUFx12f_R 23; BUFx2_R 23
physical only,327788,0.00000,0.00000,0.00000,0.00000,0.00,FILLER_R 302212; FILLERxp5_R 8832; FILLER_L 6754; FILLER_SL 6561; TAPCELL_R 1639; FILLERxp5_L 976
tiles,8,,,,109.15361,85.66,xbar_tile 8
