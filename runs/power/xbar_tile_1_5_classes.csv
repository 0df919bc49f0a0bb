class,cells,internal_mw,switching_mw,leakage_mw,total_mw,share_pct,drives
clock tree,662,2.10642,1.66203,0.00897,3.77742,27.69,ICGx2_R 352; BUFx12f_SL 213; INVx3_L 16; INVx8_L 14; INVx5_R 10; INVx6_L 10
flops,4429,4.07733,0.68351,0.00129,4.76213,34.90,SDFHx1_R 4429
hold and delay,542,0.08945,0.03991,0.00004,0.12940,0.95,BUFx2_R 542
repair buffers,86,0.00220,0.00251,0.00011,0.00482,0.04,BUFx24_R 81; BUFx2_R 2; BUFx12_R 1; BUFx12f_R 1; BUFx16f_R 1
port buffers,591,0.24090,0.45286,0.00008,0.69384,5.09,BUFx4_R 590; BUFx12_R 1
other logic,11046,1.54766,2.72810,0.00080,4.27656,31.34,INVx1_R 2054; NAND2x1_R 1247; AO21x1_R 1089; OA211x2_R 875; AND2x2_R 863; OA21x2_R 763
spares,273,0.00000,0.00000,0.00004,0.00004,0.00,TIELOx1_R 104; SDFHx1_R 26; AO22x1_R 13; AOI22x1_R 13; BUFx12f_R 13; BUFx2_R 13
physical only,83930,0.00000,0.00000,0.00000,0.00000,0.00,FILLER_R 61599; FILLER_L 14556; FILLERxp5_R 4920; FILLERxp5_L 1282; TAPCELL_R 806; FILLER_SL 697
