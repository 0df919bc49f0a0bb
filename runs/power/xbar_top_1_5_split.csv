group,part,mw,share_pct
component,internal,11.06233,8.68
component,switching,7.13088,5.60
component,leakage,0.07295,0.06
group,clock,4.84454,3.80
group,sequential,6.44864,5.06
group,combinational,6.97297,5.47
level,tiles,109.15361,85.66
level,own cells,18.26615,14.34
total,total,127.41976,100.00
