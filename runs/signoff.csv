name,figure,value
paju_rtu,excepted_endpoints,2434
paju_rtu,exceptions,10
paju_rtu,max_delays_ns,11.111
paju_rtu,power_mw,102.504
paju_rtu,timed_endpoints,93550
paju_rtu,wire_length_um,1.52628e+06
