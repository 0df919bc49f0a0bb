class,drive,cells_R,cells_L,cells_SL,total_mw_R,total_mw_L,total_mw_SL
clock tree,x1,8,0,0,0.00139,0.00000,0.00000
clock tree,x10,0,3,0,0.00000,0.00489,0.00000
clock tree,x11,6,0,0,0.00844,0.00000,0.00000
clock tree,x12f,0,0,213,0.00000,0.00000,3.36499
clock tree,x2,360,0,0,0.32509,0.00000,0.00000
clock tree,x20,0,1,0,0.00000,0.00513,0.00000
clock tree,x3,0,16,0,0.00000,0.00777,0.00000
clock tree,x4,0,5,0,0.00000,0.00298,0.00000
clock tree,x4f,0,0,4,0.00000,0.00000,0.01039
clock tree,x5,10,0,0,0.00633,0.00000,0.00000
clock tree,x5p33,0,5,0,0.00000,0.00459,0.00000
clock tree,x6,0,10,0,0.00000,0.00915,0.00000
clock tree,x6p67,4,0,0,0.00389,0.00000,0.00000
clock tree,x8,0,17,0,0.00000,0.02240,0.00000
flops,x1,4429,0,0,4.76213,0.00000,0.00000
hold and delay,x2,542,0,0,0.12940,0.00000,0.00000
repair buffers,x12,1,0,0,0.00000,0.00000,0.00000
repair buffers,x12f,1,0,0,0.00033,0.00000,0.00000
repair buffers,x16f,1,0,0,0.00400,0.00000,0.00000
repair buffers,x2,2,0,0,0.00038,0.00000,0.00000
repair buffers,x24,81,0,0,0.00011,0.00000,0.00000
port buffers,x12,1,0,0,0.00000,0.00000,0.00000
port buffers,x4,590,0,0,0.69384,0.00000,0.00000
other logic,x1,6892,1,0,1.96925,0.00011,0.00000
other logic,x12f,16,0,0,0.01930,0.00000,0.00000
other logic,x2,3808,3,0,1.81046,0.00116,0.00000
other logic,x3,217,2,0,0.30878,0.00048,0.00000
other logic,x4,5,0,0,0.00680,0.00000,0.00000
other logic,x4f,28,0,0,0.03894,0.00000,0.00000
other logic,x6,2,0,0,0.00205,0.00000,0.00000
other logic,x6f,72,0,0,0.11921,0.00000,0.00000
spares,x1,195,0,0,0.00001,0.00000,0.00000
spares,x12f,13,0,0,0.00001,0.00000,0.00000
spares,x2,52,0,0,0.00001,0.00000,0.00000
spares,x8,13,0,0,0.00001,0.00000,0.00000
physical only,-,62405,14556,697,0.00000,0.00000,0.00000
physical only,xp5,4920,1282,70,0.00000,0.00000,0.00000
