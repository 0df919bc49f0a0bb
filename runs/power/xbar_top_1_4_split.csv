group,part,mw,share_pct
component,internal,11.09151,8.65
component,switching,7.13837,5.57
component,leakage,0.08568,0.07
group,clock,4.84465,3.78
group,sequential,6.44933,5.03
group,combinational,7.02158,5.48
level,tiles,109.92016,85.72
level,own cells,18.31555,14.28
total,total,128.23572,100.00
