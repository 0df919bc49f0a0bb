class,cells,internal_mw,switching_mw,leakage_mw,total_mw,share_pct,drives
clock tree,662,2.10645,1.66203,0.00897,3.77745,27.49,ICGx2_R 352; BUFx12f_SL 213; INVx3_L 16; INVx8_L 14; INVx5_R 10; INVx6_L 10
flops,4429,4.07758,0.68526,0.00129,4.76413,34.67,SDFHx1_R 4429
hold and delay,542,0.08945,0.03991,0.00004,0.12939,0.94,BUFx2_R 542
repair buffers,86,0.00222,0.00251,0.00012,0.00484,0.04,BUFx24_R 81; BUFx2_L 2; BUFx12_R 1; BUFx12f_R 1; BUFx16f_R 1
port buffers,591,0.24090,0.45286,0.00008,0.69384,5.05,BUFx4_R 590; BUFx12_R 1
other logic,11046,1.62208,2.74491,0.00333,4.37033,31.81,INVx1_R 2017; NAND2x1_R 1143; AND2x2_R 786; AO21x1_R 577; OA211x2_R 560; AO21x1_L 512
spares,273,0.00000,0.00000,0.00004,0.00004,0.00,TIELOx1_R 104; SDFHx1_R 26; AO22x1_R 13; AOI22x1_R 13; BUFx12f_R 13; BUFx2_R 13
physical only,83930,0.00000,0.00000,0.00000,0.00000,0.00,FILLER_R 61599; FILLER_L 14556; FILLERxp5_R 4920; FILLERxp5_L 1282; TAPCELL_R 806; FILLER_SL 697
