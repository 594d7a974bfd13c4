{"hyst": 2, "rounds": [
  {"found": [0, 1], "enabled": [0, 1], "stratum": [15, 5, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7]},
  {"found": [0, 1], "enabled": [0, 1], "stratum": [15, 5, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7]},
  {"found": [0, 1], "enabled": [0, 1], "stratum": [15, 5, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7]},
  {"found": [0, 1], "enabled": [0, 1], "stratum": [15, 5, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7]}
]}
