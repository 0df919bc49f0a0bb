# written by make from the patch stage's report
[frozen]
except = [
  "_29979_",
  "_29996_",
  "_30027_",
  "_30028_",
  "_30029_",
  "_30031_",
  "_30032_",
  "_30033_",
  "_30086_",
  "_30087_",
  "_30120_",
  "_30121_",
  "_30124_",
  "_30125_",
  "_30126_",
  "_30127_",
  "_30343_",
  "_30363_",
  "_30410_",
  "_30411_",
  "_30412_",
  "_30414_",
  "_30415_",
  "_30416_",
  "_33244_",
  "_33245_",
  "_33256_",
  "_33265_",
  "_33279_",
  "_33283_",
  "_33286_",
  "_33287_",
  "_33288_",
  "_33289_",
  "_33290_",
  "_33291_",
  "_33292_",
  "_33293_",
  "_33294_",
  "_33295_",
  "_33296_",
  "_33297_",
  "_33298_",
  "_33299_",
  "_33300_",
  "_33301_",
  "_33302_",
  "_33378_",
  "_33386_",
  "_33395_",
  "_33409_",
  "_33413_",
  "_33416_",
  "_33417_",
  "_33418_",
  "_33419_",
  "_33420_",
  "_33421_",
  "_33422_",
  "_33423_",
  "_33424_",
  "_33425_",
  "_33426_",
  "_33427_",
  "_33428_",
  "_33429_",
  "_33430_",
  "_33431_",
  "_33435_",
  "_33436_",
  "_33437_",
  "_33438_",
  "_33449_",
  "_33458_",
  "_33472_",
  "_33476_",
  "_33479_",
  "_33480_",
  "_33487_",
  "_33488_",
  "_33489_",
  "_33490_",
  "_33514_",
  "_33515_",
  "_33516_",
  "_33517_",
  "_33518_",
  "_33519_",
  "_33520_",
  "_33521_",
  "_33522_",
  "_33523_",
  "_33524_",
  "_33525_",
  "load_slew5841",
  "wire5840",
]
reason = "cells of the old counter cones that drive nothing once the patch has rewired the counters"
