class,drive,cells_R,cells_L,cells_SL,total_mw_R,total_mw_L,total_mw_SL
clock tree,x1,8,0,0,0.00139,0.00000,0.00000
clock tree,x10,0,3,0,0.00000,0.00489,0.00000
clock tree,x11,6,0,0,0.00844,0.00000,0.00000
clock tree,x12f,0,0,213,0.00000,0.00000,3.36499
clock tree,x2,360,0,0,0.32512,0.00000,0.00000
clock tree,x20,0,1,0,0.00000,0.00513,0.00000
clock tree,x3,0,16,0,0.00000,0.00777,0.00000
clock tree,x4,0,5,0,0.00000,0.00298,0.00000
clock tree,x4f,0,0,4,0.00000,0.00000,0.01039
clock tree,x5,10,0,0,0.00633,0.00000,0.00000
clock tree,x5p33,0,5,0,0.00000,0.00459,0.00000
clock tree,x6,0,10,0,0.00000,0.00915,0.00000
clock tree,x6p67,4,0,0,0.00389,0.00000,0.00000
clock tree,x8,0,17,0,0.00000,0.02240,0.00000
flops,x1,4429,0,0,4.76413,0.00000,0.00000
hold and delay,x2,542,0,0,0.12939,0.00000,0.00000
repair buffers,x12,1,0,0,0.00000,0.00000,0.00000
repair buffers,x12f,1,0,0,0.00033,0.00000,0.00000
repair buffers,x16f,1,0,0,0.00400,0.00000,0.00000
repair buffers,x2,0,2,0,0.00000,0.00040,0.00000
repair buffers,x24,81,0,0,0.00011,0.00000,0.00000
port buffers,x12,1,0,0,0.00000,0.00000,0.00000
port buffers,x4,590,0,0,0.69384,0.00000,0.00000
other logic,x1,5572,1321,0,1.51925,0.47309,0.00000
other logic,x12f,0,16,0,0.00000,0.02041,0.00000
other logic,x2,2151,1660,0,0.79240,1.07379,0.00000
other logic,x3,0,219,0,0.00000,0.31753,0.00000
other logic,x4,0,5,0,0.00000,0.00705,0.00000
other logic,x4f,0,28,0,0.00000,0.03990,0.00000
other logic,x6,0,2,0,0.00000,0.00222,0.00000
other logic,x6f,0,72,0,0.00000,0.12467,0.00000
spares,x1,195,0,0,0.00001,0.00000,0.00000
spares,x12f,13,0,0,0.00001,0.00000,0.00000
spares,x2,52,0,0,0.00001,0.00000,0.00000
spares,x8,13,0,0,0.00001,0.00000,0.00000
physical only,-,62405,14556,697,0.00000,0.00000,0.00000
physical only,xp5,4920,1282,70,0.00000,0.00000,0.00000
