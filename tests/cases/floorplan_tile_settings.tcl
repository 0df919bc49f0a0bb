# deliberately wrong settings: signals up to M7, 60% utilization, three chains of 1,500 flops
set signal_layers M1-M7
set utilization 0.60
set scan_chains 3
set scan_chain_limit 1500
