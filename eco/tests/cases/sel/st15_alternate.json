{"hyst": 2, "rounds": [
  {"found": [0, 1], "enabled": [0, 1, 2], "stratum": [3, 5, 6, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7]},
  {"found": [0, 2], "enabled": [0, 1, 2], "stratum": [3, 5, 6, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7]},
  {"found": [0, 1], "enabled": [0, 1, 2], "stratum": [15, 5, 6, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7]},
  {"found": [0, 2], "enabled": [0, 1, 2], "stratum": [15, 5, 6, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7]},
  {"found": [0, 1], "enabled": [0, 1, 2], "stratum": [15, 5, 6, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7]}
]}
