group,part,mw,share_pct
component,internal,8.06396,59.10
component,switching,5.56891,40.82
component,leakage,0.01133,0.08
group,clock,3.77742,27.69
group,sequential,4.76213,34.90
group,combinational,5.10465,37.41
total,total,13.64420,100.00
