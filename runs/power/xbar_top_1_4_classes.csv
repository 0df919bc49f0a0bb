class,cells,internal_mw,switching_mw,leakage_mw,total_mw,share_pct,drives
clock tree,461,2.48094,2.35258,0.01163,4.84516,3.78,BUFx12f_SL 229; INVx5_R 35; BUFx16f_SL 31; INVx4_L 28; INVx2_R 25; BUFx4f_SL 22
flops,4459,6.06044,0.38269,0.00619,6.44932,5.03,SDFHx1_R 4292; SDFHx2_SL 165; DFFHQNx1_R 1; DFFHQNx2_R 1
hold and delay,2837,0.28859,0.20048,0.00007,0.48915,0.38,HB4xp67_R 2799; HB1xp67_R 28; HB4xp67_L 7; HB3xp67_L 2; BUFx2_R 1
repair buffers,156,0.00589,0.02066,0.00014,0.02669,0.02,BUFx2_R 78; BUFx3_R 17; BUFx6f_R 15; BUFx3_L 12; BUFx8_R 6; BUFx12f_R 5
port buffers,5407,1.16434,2.69110,0.00179,3.85723,3.01,BUFx2_R 5369; BUFx6f_SL 35; BUFx4_R 2; BUFx6f_L 1
spine repeaters,1453,0.09023,0.08388,0.06210,0.23620,0.18,BUFx12f_SL 797; BUFx4_R 256; BUFx12f_L 176; INVx1_SL 63; BUFx8_R 32; NAND2x1_SL 28
other logic,16132,1.00107,1.40698,0.00369,2.41174,1.88,INVx1_R 2703; OA21x2_R 1809; NAND2x1_R 1388; OA211x2_R 1081; AND2x2_R 1045; NOR2x1_R 970
spares,483,0.00000,0.00000,0.00007,0.00007,0.00,TIELOx1_R 184; SDFHx1_R 46; AO22x1_R 23; AOI22x1_R 23; BUFx12f_R 23; BUFx2_R 23
physical only,327553,0.00000,0.00000,0.00000,0.00000,0.00,FILLER_R 302029; FILLERxp5_R 8780; FILLER_L 6754; FILLER_SL 6561; TAPCELL_R 1639; FILLERxp5_L 976
tiles,8,,,,109.92016,85.72,xbar_tile 8
