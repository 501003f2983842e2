run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
001,mbf_beam,place,-2.034,-779.352,-0.701,,,589824
002,mbf_beam,place,-0.077,-0.408,-0.693,,,597513
003,mbf_beam,route,-0.393,-12.438,0.089,8785,128673,616044
004,mbf_top,place,-7.752,-6831.286,-0.518,,,5767501
005,mbf_top,place,-0.225,-0.731,-0.519,,,5811112
006,mbf_beam,grt,0.562,0.000,0.101,10214,,653321
007,mbf_beam,route,,,,0,6232,
008,mbf_beam,final,0.320,0.000,0.127,0,0,656251
009,mbf_beam,place,0.000,0.000,-0.418,,,605833
010,mbf_top,place,-0.033,-0.033,-0.636,,,5759479
011,mbf_beam,final,0.428,0.000,0.127,0,0,628678
015,mbf_top,cts,0.000,0.000,0.100,,,5766394
016,mbf_top,grt,,,,5650,,
017,mbf_beam,final,0.580,0.000,0.130,0,0,627863
019,mbf_top,final,0.124,0.000,0.109,304,0,5801762
021,mbf_beam,final,0.586,0.000,0.111,0,0,630545
022,mbf_top,final,0.008,0.000,0.109,548,0,5804447
024,mbf_beam,final,0.712,0.000,0.125,0,0,630708
025,mbf_top,final,0.278,0.000,0.110,0,0,5801495
028,mbf_beam,final,0.712,0.000,0.125,0,0,630708
029,mbf_top,final,0.428,0.000,0.110,0,0,5797999
030,mbf_beam,final,0.196,0.000,0.108,0,0,668411
030,mbf_top,final,0.196,0.000,0.132,0,0,5822417
031,mbf_beam,final,-0.055,-0.055,0.119,0,0,663171
031,mbf_top,final,0.291,0.000,0.103,0,0,5821809
032,mbf_beam,final,0.503,0.000,0.108,0,0,668745
032,mbf_top,final,0.117,0.000,0.108,0,0,5817070
033,mbf_beam,final,0.503,0.000,0.108,0,0,668745
033,mbf_top,final,0.117,0.000,0.108,0,0,5817070
034,mbf_beam,mutants,,,,,,
036,mbf_beam,final,0.148,0.000,0.117,0,0,670278
036,mbf_top,final,0.209,0.000,0.109,0,0,6097377
037,mbf_beam,final,0.148,0.000,0.117,0,0,670278
037,mbf_top,final,0.209,0.000,0.109,0,0,6097377
041,mbf_beam,final,0.148,0.000,0.117,0,0,670278
041,mbf_top,final,0.209,0.000,0.109,0,0,6097377
043,mbf_beam,eco,0.145,0.000,0.107,0,0,670770
044,mbf_beam,final,0.144,0.000,0.117,0,0,670770
044,mbf_top,final,0.209,0.000,0.109,0,0,6097377
046,mbf_beam,eco,0.137,0.000,0.107,0,0,672094
047,mbf_beam,final,0.137,0.000,0.117,0,0,672094
047,mbf_top,final,0.209,0.000,0.109,0,0,6097377
048,mbf_beam,final,-1.117,-196.800,0.109,,,
048,mbf_beam,final,0.303,0.000,0.100,,,
049,mbf_beam,final,0.389,0.000,0.101,0,0,678475
049,mbf_top,final,0.322,0.000,0.088,0,0,6117712
050,mbf_beam,final,0.215,0.000,0.122,,,
052,mbf_beam,final,0.400,0.000,0.098,0,0,754981
052,mbf_top,final,0.089,0.000,0.108,0,0,6468032
053,mbf_beam,final,0.372,0.000,0.109,0,0,755605
053,mbf_top,final,0.264,0.000,0.108,0,0,6477107
