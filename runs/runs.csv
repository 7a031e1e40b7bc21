run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
synth-1,detect,synth,,,,,,216326,36110
synth-1,excise,synth,,,,,,523985,95106
synth-1,nbis,synth,,,,,,78092,7550
detect-place-1,detect,place,0.038,0.0,,5465,,267796,40008
detect-place-2,detect,place,0.005,0.0,,5642,,260497,38647
excise-place-1,excise,place,0.337,0.0,,49,,591738,98786
excise-place-2,excise,place,0.988,0.0,,133,,503661,83866
nbis-place-1,nbis,place,-1.836,-1.8,,465,,106836,8819
synth-2,excise,synth,,,,,,447657,80906
detect-place-3,detect,place,-0.617,-4.0,0.039,7,,265563,39238
nbis-place-1-sdc,nbis,place,1.333,0.0,-4.293,465,,106836,8819
nbis-place-2,nbis,place,1.363,0.0,-4.293,1,,107208,8859
excise-place-3,excise,place,-0.886,-2.2,0.056,3425,,513570,84423
excise-place-3-wide,excise,place,0.571,0.0,0.057,4,,503708,83782
excise-place-4,excise,place,0.571,0.0,0.057,4,,503708,83782
nbis-place-3,nbis,place,1.498,0.0,-4.305,119,,107568,8921
detect-place-4,detect,place,0.041,0.0,-0.092,,,264227,39229
excise-cts-1,excise,cts,-0.334,-16.25,-0.165,,,,
excise-place-5,excise,place,0.122,0.0,-0.245,,,503485,83734
nbis-place-4,nbis,place,1.227,0.0,-4.306,,,108876,9065
detect-route-1,detect,route,-0.095,-2.24,0.040,0,21852,289385,42492
excise-route-1,excise,final,-0.320,-75.97,-0.026,0,0,528701,86950
nbis-route-1,nbis,final,0.921,0.0,0.041,0,0,124361,11174
detect-route-2,detect,grt,0.014,0.0,0.028,8,,280687,40191
signoff-1,excise,signoff,-0.121,,0.032,,0,528700,86950
signoff-1,nbis,signoff,0.279,,0.066,,,124361,11174
detect-grt-3,detect,grt,-0.004,0.0,0.049,0,,281173,41455
detect-route-3,detect,route,-0.03,-0.03,0.04,0,0,293903,41805
eco-1,detect,eco,0.22,0.0,,,0,,
signoff-2,detect,signoff,0.164,,0.011,,0,283802,42210
signoff-2,excise,signoff,-1.013,-7.842,-0.005,,0,,87132
nbis-route-2,nbis,route,-0.53,-0.53,,0,0,,
eco-2,detect,signoff,0.039,,0.049,,0,,42088
eco-3,detect,signoff,0.099,,0.042,,0,284774,42072
eco-3,excise,signoff,-0.228,-1.892,-0.038,,0,530923,87116
eco-3,nbis,signoff,0.247,,-0.142,,2,128409,10700
eco-4,detect,signoff,0.313,,-0.003,,0,285350,
eco-4,excise,signoff,-0.385,-2.264,-0.013,,0,532950,
eco-4,nbis,final,0.36,0.0,-0.16,0,0,,
eco-4,nbis,signoff,0.365,,-0.086,,18,128417,10719
eco-5,detect,signoff,0.252,,0.041,,0,289983,42336
eco-5,excise,signoff,0.063,,-0.023,,0,539344,87541
eco-5,nbis,signoff,0.767,,0.045,,0,130556,10675
eco-7,detect,signoff,0.505,,0.061,,0,285300,40647
eco-7,excise,signoff,0.179,,0.058,,0,540170,87846
eco-7,nbis,signoff,-1.090,,0.079,0,0,126130,9955
eco-8,nbis,signoff,0.743,,0.057,0,0,126853,9994
eco-9,nbis,signoff,0.731,,0.025,0,0,126671,9935
release-1-2,detect,signoff,0.505,,0.061,,0,285305,40647
release-1-2,excise,signoff,0.179,,0.058,,0,540167,87846
release-1-2,nbis,signoff,0.731,,0.025,0,0,126671,9935
eco-10-try1,nbis,place,1.285,0.0,,,,120666,9948
eco-10-try1,nbis,grt,,,,2,,,
eco-10-try2,nbis,place,1.195,0.0,,,,120678,9939
eco-10-try2,nbis,grt,0.559,0.0,,0,,,
eco-10-try2,nbis,route,0.861,0.0,-0.139,,0,,
eco-10,nbis,place,1.139,0.0,,,,120582,9935
eco-10,nbis,grt,0.567,0.0,,0,,,
eco-10,nbis,route,0.884,0.0,-0.201,,0,,
eco-11,nbis,place,1.266,0.0,,,,120659,9946
eco-11,nbis,grt,0.48,0.0,,0,,,
eco-11,nbis,route,0.81,0.0,,,0,,
eco-11,nbis,eco,0.82,0.0,,,0,,
eco-12,nbis,eco,0.93,0.0,,,0,,
eco-13,detect,signoff,0.505,,0.061,,0,285305,40647
eco-13,excise,signoff,0.179,,0.058,,0,540167,87846
eco-13,nbis,grt,0.48,0.0,,0,,,
eco-13,nbis,route,0.85,0.0,,,0,,
eco-14,nbis,grt,0.48,0.0,,0,,,
eco-14,nbis,route,0.85,0.0,,,0,,
eco-14,nbis,eco,0.861,0.0,0.039,,0,,
eco-14,nbis,signoff,0.160,,0.048,,0,,
