run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
synth-1,detect,synth,,,,,,216326,36110
synth-1,excise,synth,,,,,,523985,95106
synth-1,nbis,synth,,,,,,78092,7550
detect-place-1,detect,place,0.038,0.0,0.071,5465,,267796,40008
detect-place-2,detect,place,0.005,0.0,-0.090,5642,,260497,38647
excise-place-1,excise,place,0.337,0.0,0.051,49,,591738,98786
excise-place-2,excise,place,0.988,0.0,0.106,133,,503661,83866
nbis-place-1,nbis,place,-1.836,-1.8,0.162,465,,106836,8819
synth-2,excise,synth,,,,,,447657,80906
detect-place-3,detect,place,-0.617,-4.0,0.039,7,,265563,39238
nbis-place-1-sdc,nbis,place,1.333,0.0,-4.293,465,,106836,8819
nbis-place-2,nbis,place,1.363,0.0,0.159,1,,107208,8859
