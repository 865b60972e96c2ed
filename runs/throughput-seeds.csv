# Written by scripts/throughput_seeds.py from the logs of make throughput-seeds
lanes,trl,seed,between_refreshes_gbps,whole_intervals_gbps
16,24,1,127.24,117.24
16,24,2,127.87,117.40
16,24,3,128.10,117.45
16,24,4,127.87,117.05
16,24,5,127.33,117.31
16,24,6,127.48,117.59
16,24,7,128.07,117.44
16,24,8,128.27,117.38
16,24,9,127.66,117.30
16,24,10,127.16,117.49
16,24,11,128.17,117.57
16,24,12,127.50,117.25
16,24,13,127.73,117.30
16,24,14,127.71,117.48
16,24,15,127.76,117.71
16,24,16,127.01,117.46
16,24,17,127.95,117.58
16,24,18,127.93,117.64
16,24,19,127.46,116.79
16,24,20,126.87,117.44
16,24,21,127.19,117.21
16,24,22,127.55,117.62
16,24,23,128.35,117.40
16,24,24,127.68,116.92
16,24,25,127.90,117.27
16,24,26,127.19,117.37
16,24,27,127.93,117.46
16,24,28,127.51,116.95
16,24,29,128.45,117.36
16,24,30,126.86,117.62
16,24,31,127.66,117.09
16,24,32,128.22,117.70
16,24,33,126.35,117.71
16,24,34,127.38,117.67
16,24,35,127.66,117.71
16,24,36,127.60,117.51
16,24,37,128.12,117.30
16,24,38,127.16,117.46
16,24,39,127.38,117.64
16,24,40,127.55,117.90
16,24,41,128.52,117.03
16,24,42,127.78,117.39
16,24,43,127.58,117.75
16,24,44,128.10,117.28
16,24,45,127.16,117.71
16,24,46,126.96,116.96
16,24,47,127.66,117.52
16,24,48,127.87,117.16
16,24,49,128.24,117.41
16,24,50,127.51,117.15
16,24,51,127.85,117.70
16,24,52,127.50,117.19
16,24,53,128.54,117.46
16,24,54,127.78,117.31
16,24,55,127.58,117.17
16,24,56,126.71,117.64
16,24,57,128.15,117.46
16,24,58,126.92,117.83
16,24,59,127.78,117.54
16,24,60,127.90,117.65
16,24,61,127.65,117.41
16,24,62,128.15,117.64
16,24,63,127.82,117.59
16,24,64,128.03,117.36
16,24,65,127.48,117.74
16,24,66,126.76,117.52
16,24,67,127.31,117.34
16,24,68,128.47,117.82
16,24,69,128.18,117.66
16,24,70,127.87,117.74
16,24,71,127.73,117.57
16,24,72,127.88,117.33
16,24,73,127.93,117.59
16,24,74,127.68,117.51
16,24,75,127.39,118.02
16,24,76,127.68,117.10
16,24,77,127.31,117.37
16,24,78,127.50,117.33
16,24,79,126.96,117.07
16,24,80,128.00,117.65
16,24,81,127.95,117.05
16,24,82,126.94,117.41
16,24,83,127.31,116.92
16,24,84,127.83,117.53
16,24,85,127.66,117.06
16,24,86,127.85,117.46
16,24,87,128.20,117.71
16,24,88,127.66,117.52
16,24,89,128.27,117.57
16,24,90,127.21,117.48
16,24,91,127.16,117.26
16,24,92,127.78,117.41
16,24,93,127.90,117.62
16,24,94,128.05,117.51
16,24,95,127.71,117.45
16,24,96,128.45,117.16
16,24,97,127.19,117.82
16,24,98,126.79,117.53
16,24,99,127.21,117.09
16,24,100,127.75,117.11
16,24,101,128.05,117.43
16,24,102,128.32,117.40
16,24,103,127.48,117.38
16,24,104,127.65,117.00
16,24,105,127.68,117.67
16,24,106,127.70,117.63
16,24,107,127.58,117.62
16,24,108,127.53,117.44
16,24,109,127.61,117.74
16,24,110,126.96,117.62
16,24,111,126.76,117.73
16,24,112,127.82,117.10
16,24,113,127.87,117.41
16,24,114,127.68,117.46
16,24,115,128.12,117.18
16,24,116,128.00,117.42
16,24,117,128.00,117.80
16,24,118,128.05,117.52
16,24,119,126.69,117.37
16,24,120,127.90,117.45
16,24,121,128.42,117.56
16,24,122,128.02,117.75
16,24,123,126.94,117.47
16,24,124,127.60,117.41
16,24,125,127.33,117.57
16,24,126,127.43,117.46
16,24,127,128.10,117.07
16,24,128,128.08,117.59
16,24,129,127.53,117.69
16,24,130,127.45,117.46
16,24,131,127.60,117.63
16,24,132,127.24,117.71
16,24,133,126.91,117.64
16,24,134,127.55,117.17
16,24,135,127.51,117.20
16,24,136,127.26,117.23
16,24,137,127.60,117.28
16,24,138,127.04,117.06
16,24,139,128.05,117.51
16,24,140,128.02,117.32
16,24,141,127.13,117.26
16,24,142,127.58,117.74
16,24,143,127.71,117.21
16,24,144,127.71,117.28
16,24,145,128.12,117.28
16,24,146,127.38,117.49
16,24,147,128.47,117.23
16,24,148,127.58,117.26
16,24,149,127.93,117.16
16,24,150,127.48,117.80
16,24,151,127.46,117.48
16,24,152,127.18,117.67
16,24,153,128.39,117.57
16,24,154,128.18,117.70
16,24,155,127.93,117.74
16,24,156,127.56,117.49
16,24,157,127.97,117.30
16,24,158,127.73,117.25
16,24,159,128.44,117.55
16,24,160,127.83,117.70
16,24,161,126.99,117.50
16,24,162,127.55,117.60
16,24,163,127.88,117.15
16,24,164,127.34,117.14
16,24,165,127.80,117.31
16,24,166,127.60,117.34
16,24,167,127.75,117.39
16,24,168,127.43,117.47
16,24,169,127.90,117.16
16,24,170,127.55,117.66
16,24,171,128.00,117.58
16,24,172,127.61,117.58
16,24,173,127.34,117.71
16,24,174,126.92,117.60
16,24,175,127.82,117.73
16,24,176,127.58,117.14
16,24,177,127.63,117.56
16,24,178,127.36,117.35
16,24,179,127.23,117.05
16,24,180,127.82,117.62
16,24,181,128.20,117.36
16,24,182,127.53,117.22
16,24,183,127.87,117.46
16,24,184,127.66,117.56
16,24,185,128.13,117.65
16,24,186,128.54,117.17
16,24,187,127.39,117.60
16,24,188,126.52,117.75
16,24,189,127.82,117.15
16,24,190,127.08,117.59
16,24,191,127.46,117.71
16,24,192,127.70,117.41
16,24,193,127.04,117.22
16,24,194,127.41,117.42
16,24,195,127.24,117.28
16,24,196,127.39,117.02
16,24,197,128.15,117.47
16,24,198,127.97,117.59
16,24,199,127.78,117.23
16,24,200,128.44,117.33
16,40,1,127.31,116.57
16,40,2,127.38,116.08
16,40,3,127.68,116.33
16,40,4,128.12,115.99
16,40,5,126.62,116.37
16,40,6,127.76,116.12
16,40,7,128.27,116.07
16,40,8,128.15,116.55
16,40,9,128.15,116.24
16,40,10,127.41,116.63
16,40,11,128.42,116.57
16,40,12,127.46,116.03
16,40,13,127.03,116.43
16,40,14,127.65,116.61
16,40,15,127.92,116.19
16,40,16,127.13,116.43
16,40,17,128.61,116.30
16,40,18,127.65,116.29
16,40,19,127.45,116.07
16,40,20,126.87,116.70
16,40,21,127.39,116.01
16,40,22,127.73,116.22
16,40,23,128.00,116.25
16,40,24,127.58,116.12
16,40,25,128.24,116.52
16,40,26,126.99,116.15
16,40,27,127.71,116.47
16,40,28,127.39,116.26
16,40,29,128.07,116.63
16,40,30,127.03,116.14
16,40,31,127.41,115.89
16,40,32,127.70,116.32
16,40,33,127.36,116.55
16,40,34,127.83,116.72
16,40,35,127.90,116.31
16,40,36,127.33,116.76
16,40,37,127.24,116.72
16,40,38,127.68,116.28
16,40,39,127.13,116.46
16,40,40,127.63,116.55
16,40,41,127.87,115.88
16,40,42,127.95,116.03
16,40,43,128.07,116.26
16,40,44,127.95,116.42
16,40,45,127.39,116.74
16,40,46,127.29,115.74
16,40,47,127.33,115.91
16,40,48,128.54,116.64
16,40,49,127.50,116.10
16,40,50,127.70,116.34
16,40,51,127.51,116.22
16,40,52,127.65,116.42
16,40,53,127.97,116.29
16,40,54,127.98,116.60
16,40,55,127.66,116.09
16,40,56,127.03,116.44
16,40,57,128.05,116.40
16,40,58,126.97,116.36
16,40,59,127.53,116.38
16,40,60,127.95,116.30
16,40,61,127.26,116.02
16,40,62,128.49,116.67
16,40,63,127.55,116.33
16,40,64,127.85,116.30
16,40,65,128.02,116.49
16,40,66,127.18,116.41
16,40,67,127.61,116.35
16,40,68,127.80,117.04
16,40,69,128.10,116.32
16,40,70,127.41,116.76
16,40,71,127.24,116.26
16,40,72,127.39,116.14
16,40,73,127.95,116.29
16,40,74,127.73,116.20
16,40,75,127.85,116.37
16,40,76,128.08,116.37
16,40,77,128.18,116.13
16,40,78,127.63,115.95
16,40,79,127.61,116.01
16,40,80,128.02,116.03
16,40,81,127.98,116.16
16,40,82,127.11,116.28
16,40,83,127.39,116.13
16,40,84,127.88,116.00
16,40,85,127.33,116.47
16,40,86,127.68,116.43
16,40,87,127.82,116.28
16,40,88,127.61,116.60
16,40,89,127.93,116.73
16,40,90,127.33,116.20
16,40,91,127.75,116.26
16,40,92,127.71,116.50
16,40,93,128.44,115.97
16,40,94,127.85,116.31
16,40,95,127.70,116.04
16,40,96,128.39,115.95
16,40,97,127.09,116.42
16,40,98,127.29,116.54
16,40,99,127.98,116.38
16,40,100,127.26,116.05
8,24,1,63.14,59.38
8,24,2,63.11,59.40
8,24,3,63.43,59.24
8,24,4,63.41,59.40
8,24,5,63.13,59.46
8,24,6,63.04,59.40
8,24,7,63.26,59.35
8,24,8,63.16,59.57
8,24,9,63.58,59.19
8,24,10,63.34,59.53
8,24,11,63.38,59.34
8,24,12,63.23,59.25
8,24,13,63.39,59.42
8,24,14,63.36,59.30
8,24,15,63.16,59.38
8,24,16,63.28,59.11
8,24,17,63.14,59.25
8,24,18,63.16,59.37
8,24,19,63.03,59.33
8,24,20,63.82,59.00
8,24,21,63.65,59.43
8,24,22,63.71,59.57
8,24,23,63.08,59.38
8,24,24,62.72,59.30
8,24,25,63.63,59.60
8,24,26,63.45,59.27
8,24,27,63.24,59.44
8,24,28,63.06,59.27
8,24,29,63.58,59.31
8,24,30,63.34,59.04
8,24,31,63.11,59.44
8,24,32,63.18,59.31
8,24,33,63.41,59.26
8,24,34,63.19,58.97
8,24,35,62.76,59.46
8,24,36,63.34,59.34
8,24,37,63.09,59.17
8,24,38,63.11,59.27
8,24,39,63.28,59.25
8,24,40,63.50,59.41
8,24,41,63.03,59.29
8,24,42,63.06,59.38
8,24,43,63.24,59.56
8,24,44,63.24,59.24
8,24,45,62.72,59.41
8,24,46,63.63,59.33
8,24,47,63.19,59.26
8,24,48,62.64,59.07
8,24,49,63.53,59.31
8,24,50,63.31,59.15
8,24,51,62.74,59.03
8,24,52,63.29,59.27
8,24,53,63.66,59.30
8,24,54,62.92,59.47
8,24,55,63.56,59.30
8,24,56,63.04,59.46
8,24,57,63.18,59.31
8,24,58,63.58,59.65
8,24,59,63.19,59.16
8,24,60,63.45,59.19
8,24,61,62.81,59.28
8,24,62,63.28,59.26
8,24,63,63.50,59.06
8,24,64,63.21,59.46
8,24,65,63.34,59.53
8,24,66,63.71,59.41
8,24,67,63.56,59.35
8,24,68,63.48,59.31
8,24,69,63.26,59.46
8,24,70,62.97,59.44
8,24,71,62.99,59.35
8,24,72,62.86,59.11
8,24,73,63.26,59.06
8,24,74,63.23,59.42
8,24,75,62.97,59.40
8,24,76,63.08,59.42
8,24,77,63.33,59.08
8,24,78,63.80,59.33
8,24,79,62.86,59.41
8,24,80,63.97,59.56
8,24,81,63.23,59.21
8,24,82,63.01,59.39
8,24,83,63.19,59.23
8,24,84,63.21,59.34
8,24,85,63.60,59.24
8,24,86,63.46,59.25
8,24,87,63.19,59.25
8,24,88,63.16,58.97
8,24,89,63.66,59.40
8,24,90,63.06,59.19
8,24,91,63.28,59.29
8,24,92,63.31,59.29
8,24,93,63.73,59.46
8,24,94,62.91,59.41
8,24,95,63.23,59.26
8,24,96,63.03,59.19
8,24,97,63.11,59.02
8,24,98,63.65,59.41
8,24,99,63.23,59.47
8,24,100,62.97,58.94
8,24,101,63.34,59.22
8,24,102,63.61,59.51
8,24,103,62.49,59.38
8,24,104,63.39,59.30
8,24,105,63.33,59.23
8,24,106,63.50,59.29
8,24,107,63.19,59.33
8,24,108,63.09,59.35
8,24,109,62.71,59.21
8,24,110,62.99,59.15
8,24,111,63.11,59.43
8,24,112,63.56,59.14
8,24,113,63.14,59.67
8,24,114,63.31,59.06
8,24,115,62.30,59.29
8,24,116,62.54,59.27
8,24,117,62.97,59.36
8,24,118,63.31,59.29
8,24,119,63.61,59.24
8,24,120,63.18,59.42
8,24,121,62.81,59.42
8,24,122,63.39,59.42
8,24,123,63.85,59.27
8,24,124,63.13,59.36
8,24,125,63.38,59.21
8,24,126,63.21,59.26
8,24,127,63.09,59.37
8,24,128,63.29,59.33
8,24,129,63.16,59.27
8,24,130,63.61,59.49
8,24,131,63.28,59.18
8,24,132,63.11,59.46
8,24,133,63.45,59.30
8,24,134,63.29,59.33
8,24,135,63.28,59.40
8,24,136,63.65,59.03
8,24,137,62.86,59.52
8,24,138,63.36,58.99
8,24,139,63.76,59.03
8,24,140,63.43,59.32
8,24,141,63.60,59.18
8,24,142,63.08,59.45
8,24,143,63.36,59.36
8,24,144,63.19,59.29
8,24,145,62.92,59.36
8,24,146,63.06,59.41
8,24,147,62.91,59.27
8,24,148,62.86,59.30
8,24,149,63.18,59.52
8,24,150,63.46,59.32
8,24,151,63.56,59.31
8,24,152,63.18,59.43
8,24,153,63.68,59.34
8,24,154,62.92,59.36
8,24,155,63.24,59.53
8,24,156,63.09,59.43
8,24,157,63.29,59.19
8,24,158,63.19,59.54
8,24,159,63.41,59.25
8,24,160,63.50,59.35
8,24,161,63.87,59.62
8,24,162,63.39,59.17
8,24,163,62.92,59.56
8,24,164,63.61,59.14
8,24,165,63.16,59.47
8,24,166,63.04,59.33
8,24,167,62.94,59.42
8,24,168,62.94,59.16
8,24,169,63.29,59.24
8,24,170,62.67,59.50
8,24,171,63.45,59.38
8,24,172,63.51,59.24
8,24,173,62.79,59.48
8,24,174,62.84,59.61
8,24,175,63.31,59.14
8,24,176,63.09,59.33
8,24,177,63.43,59.10
8,24,178,63.39,59.33
8,24,179,63.13,59.26
8,24,180,63.26,59.21
8,24,181,63.28,59.32
8,24,182,63.55,59.20
8,24,183,63.14,59.17
8,24,184,63.75,59.30
8,24,185,62.87,59.36
8,24,186,63.26,59.26
8,24,187,63.55,59.26
8,24,188,63.23,59.31
8,24,189,63.18,59.16
8,24,190,63.43,59.26
8,24,191,63.38,59.43
8,24,192,63.26,59.20
8,24,193,63.45,59.42
8,24,194,63.33,59.31
8,24,195,63.24,59.37
8,24,196,63.23,59.46
8,24,197,63.46,59.27
8,24,198,63.19,59.49
8,24,199,63.06,59.41
8,24,200,63.06,59.46
8,40,1,63.23,58.80
8,40,2,63.11,58.87
8,40,3,63.60,58.79
8,40,4,63.18,58.82
8,40,5,63.26,59.05
8,40,6,63.28,58.86
8,40,7,63.18,58.83
8,40,8,63.26,58.71
8,40,9,63.43,58.84
8,40,10,63.55,59.09
8,40,11,63.56,58.86
8,40,12,62.97,58.78
8,40,13,63.23,58.70
8,40,14,63.43,58.94
8,40,15,62.96,58.98
8,40,16,63.50,58.88
8,40,17,63.06,58.77
8,40,18,63.29,58.74
8,40,19,63.13,58.80
8,40,20,63.13,58.48
8,40,21,63.53,58.62
8,40,22,63.31,58.84
8,40,23,63.28,58.87
8,40,24,63.28,58.79
8,40,25,63.03,59.06
8,40,26,63.08,58.81
8,40,27,63.23,58.71
8,40,28,62.91,58.84
8,40,29,63.45,59.05
8,40,30,62.66,59.09
8,40,31,63.26,58.82
8,40,32,63.16,59.07
8,40,33,63.29,58.92
8,40,34,63.36,58.83
8,40,35,63.06,58.82
8,40,36,63.39,58.80
8,40,37,62.99,58.82
8,40,38,63.08,58.83
8,40,39,63.41,58.73
8,40,40,63.43,58.79
8,40,41,63.53,59.07
8,40,42,63.41,58.94
8,40,43,63.19,59.00
8,40,44,63.21,58.78
8,40,45,63.11,58.86
8,40,46,63.65,58.89
8,40,47,63.76,58.72
8,40,48,63.34,58.71
8,40,49,63.33,58.79
8,40,50,63.33,58.97
8,40,51,63.03,58.48
8,40,52,63.50,58.91
8,40,53,63.71,58.77
8,40,54,63.31,58.78
8,40,55,63.16,58.68
8,40,56,63.33,58.66
8,40,57,63.43,58.60
8,40,58,63.13,58.88
8,40,59,63.55,58.98
8,40,60,63.56,58.70
8,40,61,62.92,58.83
8,40,62,63.09,58.44
8,40,63,63.60,58.71
8,40,64,63.14,58.71
8,40,65,62.92,59.11
8,40,66,63.90,59.11
8,40,67,63.43,58.91
8,40,68,63.31,58.74
8,40,69,63.36,58.84
8,40,70,63.18,58.90
8,40,71,62.87,58.94
8,40,72,63.14,58.94
8,40,73,63.39,58.78
8,40,74,62.76,58.79
8,40,75,63.01,58.94
8,40,76,63.29,58.78
8,40,77,63.51,58.71
8,40,78,63.24,58.70
8,40,79,62.62,58.71
8,40,80,63.53,59.07
8,40,81,63.45,59.21
8,40,82,62.96,58.97
8,40,83,63.26,58.76
8,40,84,63.21,59.00
8,40,85,63.38,58.77
8,40,86,63.38,58.80
8,40,87,63.11,58.85
8,40,88,63.68,58.77
8,40,89,63.55,58.79
8,40,90,62.81,59.02
8,40,91,63.43,58.84
8,40,92,63.68,58.80
8,40,93,63.24,58.80
8,40,94,63.39,59.01
8,40,95,63.48,58.92
8,40,96,63.36,58.70
8,40,97,62.66,58.77
8,40,98,63.13,58.91
8,40,99,63.04,58.99
8,40,100,63.66,58.52
