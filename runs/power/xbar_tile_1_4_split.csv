group,part,mw,share_pct
component,internal,8.13867,59.23
component,switching,5.58749,40.67
component,leakage,0.01386,0.10
group,clock,3.77745,27.49
group,sequential,4.76414,34.67
group,combinational,5.19843,37.83
total,total,13.74002,100.00
