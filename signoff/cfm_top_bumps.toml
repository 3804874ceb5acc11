# Supply bumps of cfm_top, each rail every 50.0 um, 16.0 um pads on M9
# Written by flow/top_bumps.tcl at the floorplan stage and copied by make top-bumps
[power]
sources.VDD = [
  ["M9", 23.080, 3.560],
  ["M9", 23.080, 11.560],
  ["M9", 23.080, 19.560],
  ["M9", 15.080, 3.560],
  ["M9", 15.080, 11.560],
  ["M9", 15.080, 19.560],
  ["M9", 71.080, 3.560],
  ["M9", 71.080, 11.560],
  ["M9", 71.080, 19.560],
  ["M9", 63.080, 3.560],
  ["M9", 63.080, 11.560],
  ["M9", 63.080, 19.560],
  ["M9", 127.080, 3.560],
  ["M9", 127.080, 11.560],
  ["M9", 127.080, 19.560],
  ["M9", 119.080, 3.560],
  ["M9", 119.080, 11.560],
  ["M9", 119.080, 19.560],
  ["M9", 175.080, 3.560],
  ["M9", 175.080, 11.560],
  ["M9", 175.080, 19.560],
  ["M9", 167.080, 3.560],
  ["M9", 167.080, 11.560],
  ["M9", 167.080, 19.560],
  ["M9", 23.080, 53.560],
  ["M9", 23.080, 61.560],
  ["M9", 23.080, 69.560],
  ["M9", 15.080, 53.560],
  ["M9", 15.080, 61.560],
  ["M9", 15.080, 69.560],
  ["M9", 71.080, 53.560],
  ["M9", 71.080, 61.560],
  ["M9", 71.080, 69.560],
  ["M9", 63.080, 53.560],
  ["M9", 63.080, 61.560],
  ["M9", 63.080, 69.560],
  ["M9", 127.080, 53.560],
  ["M9", 127.080, 61.560],
  ["M9", 127.080, 69.560],
  ["M9", 119.080, 53.560],
  ["M9", 119.080, 61.560],
  ["M9", 119.080, 69.560],
  ["M9", 175.080, 53.560],
  ["M9", 175.080, 61.560],
  ["M9", 175.080, 69.560],
  ["M9", 167.080, 53.560],
  ["M9", 167.080, 61.560],
  ["M9", 167.080, 69.560],
  ["M9", 23.080, 103.560],
  ["M9", 23.080, 111.560],
  ["M9", 23.080, 119.560],
  ["M9", 15.080, 103.560],
  ["M9", 15.080, 111.560],
  ["M9", 15.080, 119.560],
  ["M9", 71.080, 103.560],
  ["M9", 71.080, 111.560],
  ["M9", 71.080, 119.560],
  ["M9", 63.080, 103.560],
  ["M9", 63.080, 111.560],
  ["M9", 63.080, 119.560],
  ["M9", 127.080, 103.560],
  ["M9", 127.080, 111.560],
  ["M9", 127.080, 119.560],
  ["M9", 119.080, 103.560],
  ["M9", 119.080, 111.560],
  ["M9", 119.080, 119.560],
  ["M9", 175.080, 103.560],
  ["M9", 175.080, 111.560],
  ["M9", 175.080, 119.560],
  ["M9", 167.080, 103.560],
  ["M9", 167.080, 111.560],
  ["M9", 167.080, 119.560],
  ["M9", 23.080, 153.560],
  ["M9", 23.080, 161.560],
  ["M9", 23.080, 169.560],
  ["M9", 15.080, 153.560],
  ["M9", 15.080, 161.560],
  ["M9", 15.080, 169.560],
  ["M9", 71.080, 153.560],
  ["M9", 71.080, 161.560],
  ["M9", 71.080, 169.560],
  ["M9", 63.080, 153.560],
  ["M9", 63.080, 161.560],
  ["M9", 63.080, 169.560],
  ["M9", 127.080, 153.560],
  ["M9", 127.080, 161.560],
  ["M9", 127.080, 169.560],
  ["M9", 119.080, 153.560],
  ["M9", 119.080, 161.560],
  ["M9", 119.080, 169.560],
  ["M9", 175.080, 153.560],
  ["M9", 175.080, 161.560],
  ["M9", 175.080, 169.560],
  ["M9", 167.080, 153.560],
  ["M9", 167.080, 161.560],
  ["M9", 167.080, 169.560],
  ["M9", 23.080, 203.560],
  ["M9", 23.080, 211.560],
  ["M9", 23.080, 219.560],
  ["M9", 15.080, 203.560],
  ["M9", 15.080, 211.560],
  ["M9", 15.080, 219.560],
  ["M9", 71.080, 203.560],
  ["M9", 71.080, 211.560],
  ["M9", 71.080, 219.560],
  ["M9", 63.080, 203.560],
  ["M9", 63.080, 211.560],
  ["M9", 63.080, 219.560],
  ["M9", 127.080, 203.560],
  ["M9", 127.080, 211.560],
  ["M9", 127.080, 219.560],
  ["M9", 119.080, 203.560],
  ["M9", 119.080, 211.560],
  ["M9", 119.080, 219.560],
  ["M9", 175.080, 203.560],
  ["M9", 175.080, 211.560],
  ["M9", 175.080, 219.560],
  ["M9", 167.080, 203.560],
  ["M9", 167.080, 211.560],
  ["M9", 167.080, 219.560],
  ["M9", 23.080, 253.560],
  ["M9", 23.080, 261.560],
  ["M9", 23.080, 269.560],
  ["M9", 15.080, 253.560],
  ["M9", 15.080, 261.560],
  ["M9", 15.080, 269.560],
  ["M9", 71.080, 253.560],
  ["M9", 71.080, 261.560],
  ["M9", 71.080, 269.560],
  ["M9", 63.080, 253.560],
  ["M9", 63.080, 261.560],
  ["M9", 63.080, 269.560],
  ["M9", 127.080, 253.560],
  ["M9", 127.080, 261.560],
  ["M9", 127.080, 269.560],
  ["M9", 119.080, 253.560],
  ["M9", 119.080, 261.560],
  ["M9", 119.080, 269.560],
  ["M9", 175.080, 253.560],
  ["M9", 175.080, 261.560],
  ["M9", 175.080, 269.560],
  ["M9", 167.080, 253.560],
  ["M9", 167.080, 261.560],
  ["M9", 167.080, 269.560],
  ["M9", 23.080, 303.560],
  ["M9", 23.080, 311.560],
  ["M9", 23.080, 319.560],
  ["M9", 15.080, 303.560],
  ["M9", 15.080, 311.560],
  ["M9", 15.080, 319.560],
  ["M9", 71.080, 303.560],
  ["M9", 71.080, 311.560],
  ["M9", 71.080, 319.560],
  ["M9", 63.080, 303.560],
  ["M9", 63.080, 311.560],
  ["M9", 63.080, 319.560],
  ["M9", 127.080, 303.560],
  ["M9", 127.080, 311.560],
  ["M9", 127.080, 319.560],
  ["M9", 119.080, 303.560],
  ["M9", 119.080, 311.560],
  ["M9", 119.080, 319.560],
  ["M9", 175.080, 303.560],
  ["M9", 175.080, 311.560],
  ["M9", 175.080, 319.560],
  ["M9", 167.080, 303.560],
  ["M9", 167.080, 311.560],
  ["M9", 167.080, 319.560],
  ["M9", 23.080, 353.560],
  ["M9", 23.080, 361.560],
  ["M9", 23.080, 369.560],
  ["M9", 15.080, 353.560],
  ["M9", 15.080, 361.560],
  ["M9", 15.080, 369.560],
  ["M9", 71.080, 353.560],
  ["M9", 71.080, 361.560],
  ["M9", 71.080, 369.560],
  ["M9", 63.080, 353.560],
  ["M9", 63.080, 361.560],
  ["M9", 63.080, 369.560],
  ["M9", 127.080, 353.560],
  ["M9", 127.080, 361.560],
  ["M9", 127.080, 369.560],
  ["M9", 119.080, 353.560],
  ["M9", 119.080, 361.560],
  ["M9", 119.080, 369.560],
  ["M9", 175.080, 353.560],
  ["M9", 175.080, 361.560],
  ["M9", 175.080, 369.560],
  ["M9", 167.080, 353.560],
  ["M9", 167.080, 361.560],
  ["M9", 167.080, 369.560],
  ["M9", 23.080, 403.560],
  ["M9", 23.080, 411.560],
  ["M9", 23.080, 419.560],
  ["M9", 15.080, 403.560],
  ["M9", 15.080, 411.560],
  ["M9", 15.080, 419.560],
  ["M9", 71.080, 403.560],
  ["M9", 71.080, 411.560],
  ["M9", 71.080, 419.560],
  ["M9", 63.080, 403.560],
  ["M9", 63.080, 411.560],
  ["M9", 63.080, 419.560],
  ["M9", 127.080, 403.560],
  ["M9", 127.080, 411.560],
  ["M9", 127.080, 419.560],
  ["M9", 119.080, 403.560],
  ["M9", 119.080, 411.560],
  ["M9", 119.080, 419.560],
  ["M9", 175.080, 403.560],
  ["M9", 175.080, 411.560],
  ["M9", 175.080, 419.560],
  ["M9", 167.080, 403.560],
  ["M9", 167.080, 411.560],
  ["M9", 167.080, 419.560],
  ["M9", 23.080, 453.560],
  ["M9", 23.080, 461.560],
  ["M9", 23.080, 469.560],
  ["M9", 15.080, 453.560],
  ["M9", 15.080, 461.560],
  ["M9", 15.080, 469.560],
  ["M9", 71.080, 453.560],
  ["M9", 71.080, 461.560],
  ["M9", 71.080, 469.560],
  ["M9", 63.080, 453.560],
  ["M9", 63.080, 461.560],
  ["M9", 63.080, 469.560],
  ["M9", 127.080, 453.560],
  ["M9", 127.080, 461.560],
  ["M9", 127.080, 469.560],
  ["M9", 119.080, 453.560],
  ["M9", 119.080, 461.560],
  ["M9", 119.080, 469.560],
  ["M9", 175.080, 453.560],
  ["M9", 175.080, 461.560],
  ["M9", 175.080, 469.560],
  ["M9", 167.080, 453.560],
  ["M9", 167.080, 461.560],
  ["M9", 167.080, 469.560],
  ["M9", 23.080, 503.560],
  ["M9", 23.080, 511.560],
  ["M9", 23.080, 519.560],
  ["M9", 15.080, 503.560],
  ["M9", 15.080, 511.560],
  ["M9", 15.080, 519.560],
  ["M9", 71.080, 503.560],
  ["M9", 71.080, 511.560],
  ["M9", 71.080, 519.560],
  ["M9", 63.080, 503.560],
  ["M9", 63.080, 511.560],
  ["M9", 63.080, 519.560],
  ["M9", 127.080, 503.560],
  ["M9", 127.080, 511.560],
  ["M9", 127.080, 519.560],
  ["M9", 119.080, 503.560],
  ["M9", 119.080, 511.560],
  ["M9", 119.080, 519.560],
  ["M9", 175.080, 503.560],
  ["M9", 175.080, 511.560],
  ["M9", 175.080, 519.560],
  ["M9", 167.080, 503.560],
  ["M9", 167.080, 511.560],
  ["M9", 167.080, 519.560],
  ["M9", 23.080, 553.560],
  ["M9", 23.080, 561.560],
  ["M9", 23.080, 569.560],
  ["M9", 15.080, 553.560],
  ["M9", 15.080, 561.560],
  ["M9", 15.080, 569.560],
  ["M9", 71.080, 553.560],
  ["M9", 71.080, 561.560],
  ["M9", 71.080, 569.560],
  ["M9", 63.080, 553.560],
  ["M9", 63.080, 561.560],
  ["M9", 63.080, 569.560],
  ["M9", 127.080, 553.560],
  ["M9", 127.080, 561.560],
  ["M9", 127.080, 569.560],
  ["M9", 119.080, 553.560],
  ["M9", 119.080, 561.560],
  ["M9", 119.080, 569.560],
  ["M9", 175.080, 553.560],
  ["M9", 175.080, 561.560],
  ["M9", 175.080, 569.560],
  ["M9", 167.080, 553.560],
  ["M9", 167.080, 561.560],
  ["M9", 167.080, 569.560],
  ["M9", 23.080, 603.560],
  ["M9", 23.080, 611.560],
  ["M9", 23.080, 619.560],
  ["M9", 15.080, 603.560],
  ["M9", 15.080, 611.560],
  ["M9", 15.080, 619.560],
  ["M9", 71.080, 603.560],
  ["M9", 71.080, 611.560],
  ["M9", 71.080, 619.560],
  ["M9", 63.080, 603.560],
  ["M9", 63.080, 611.560],
  ["M9", 63.080, 619.560],
  ["M9", 127.080, 603.560],
  ["M9", 127.080, 611.560],
  ["M9", 127.080, 619.560],
  ["M9", 119.080, 603.560],
  ["M9", 119.080, 611.560],
  ["M9", 119.080, 619.560],
  ["M9", 175.080, 603.560],
  ["M9", 175.080, 611.560],
  ["M9", 175.080, 619.560],
  ["M9", 167.080, 603.560],
  ["M9", 167.080, 611.560],
  ["M9", 167.080, 619.560],
  ["M9", 23.080, 653.560],
  ["M9", 23.080, 661.560],
  ["M9", 23.080, 669.560],
  ["M9", 15.080, 653.560],
  ["M9", 15.080, 661.560],
  ["M9", 15.080, 669.560],
  ["M9", 71.080, 653.560],
  ["M9", 71.080, 661.560],
  ["M9", 71.080, 669.560],
  ["M9", 63.080, 653.560],
  ["M9", 63.080, 661.560],
  ["M9", 63.080, 669.560],
  ["M9", 127.080, 653.560],
  ["M9", 127.080, 661.560],
  ["M9", 127.080, 669.560],
  ["M9", 119.080, 653.560],
  ["M9", 119.080, 661.560],
  ["M9", 119.080, 669.560],
  ["M9", 175.080, 653.560],
  ["M9", 175.080, 661.560],
  ["M9", 175.080, 669.560],
  ["M9", 167.080, 653.560],
  ["M9", 167.080, 661.560],
  ["M9", 167.080, 669.560],
  ["M9", 23.080, 703.560],
  ["M9", 23.080, 711.560],
  ["M9", 23.080, 719.560],
  ["M9", 15.080, 703.560],
  ["M9", 15.080, 711.560],
  ["M9", 15.080, 719.560],
  ["M9", 71.080, 703.560],
  ["M9", 71.080, 711.560],
  ["M9", 71.080, 719.560],
  ["M9", 63.080, 703.560],
  ["M9", 63.080, 711.560],
  ["M9", 63.080, 719.560],
  ["M9", 127.080, 703.560],
  ["M9", 127.080, 711.560],
  ["M9", 127.080, 719.560],
  ["M9", 119.080, 703.560],
  ["M9", 119.080, 711.560],
  ["M9", 119.080, 719.560],
  ["M9", 175.080, 703.560],
  ["M9", 175.080, 711.560],
  ["M9", 175.080, 719.560],
  ["M9", 167.080, 703.560],
  ["M9", 167.080, 711.560],
  ["M9", 167.080, 719.560],
  ["M9", 23.080, 753.560],
  ["M9", 23.080, 761.560],
  ["M9", 23.080, 769.560],
  ["M9", 15.080, 753.560],
  ["M9", 15.080, 761.560],
  ["M9", 15.080, 769.560],
  ["M9", 71.080, 753.560],
  ["M9", 71.080, 761.560],
  ["M9", 71.080, 769.560],
  ["M9", 63.080, 753.560],
  ["M9", 63.080, 761.560],
  ["M9", 63.080, 769.560],
  ["M9", 127.080, 753.560],
  ["M9", 127.080, 761.560],
  ["M9", 127.080, 769.560],
  ["M9", 119.080, 753.560],
  ["M9", 119.080, 761.560],
  ["M9", 119.080, 769.560],
  ["M9", 175.080, 753.560],
  ["M9", 175.080, 761.560],
  ["M9", 175.080, 769.560],
  ["M9", 167.080, 753.560],
  ["M9", 167.080, 761.560],
  ["M9", 167.080, 769.560]
]
sources.VSS = [
  ["M9", 51.080, 28.560],
  ["M9", 51.080, 36.560],
  ["M9", 51.080, 44.560],
  ["M9", 43.080, 28.560],
  ["M9", 43.080, 36.560],
  ["M9", 43.080, 44.560],
  ["M9", 99.080, 28.560],
  ["M9", 99.080, 36.560],
  ["M9", 99.080, 44.560],
  ["M9", 91.080, 28.560],
  ["M9", 91.080, 36.560],
  ["M9", 91.080, 44.560],
  ["M9", 147.080, 28.560],
  ["M9", 147.080, 36.560],
  ["M9", 147.080, 44.560],
  ["M9", 139.080, 28.560],
  ["M9", 139.080, 36.560],
  ["M9", 139.080, 44.560],
  ["M9", 195.080, 28.560],
  ["M9", 195.080, 36.560],
  ["M9", 195.080, 44.560],
  ["M9", 187.080, 28.560],
  ["M9", 187.080, 36.560],
  ["M9", 187.080, 44.560],
  ["M9", 51.080, 78.560],
  ["M9", 51.080, 86.560],
  ["M9", 51.080, 94.560],
  ["M9", 43.080, 78.560],
  ["M9", 43.080, 86.560],
  ["M9", 43.080, 94.560],
  ["M9", 99.080, 78.560],
  ["M9", 99.080, 86.560],
  ["M9", 99.080, 94.560],
  ["M9", 91.080, 78.560],
  ["M9", 91.080, 86.560],
  ["M9", 91.080, 94.560],
  ["M9", 147.080, 78.560],
  ["M9", 147.080, 86.560],
  ["M9", 147.080, 94.560],
  ["M9", 139.080, 78.560],
  ["M9", 139.080, 86.560],
  ["M9", 139.080, 94.560],
  ["M9", 195.080, 78.560],
  ["M9", 195.080, 86.560],
  ["M9", 195.080, 94.560],
  ["M9", 187.080, 78.560],
  ["M9", 187.080, 86.560],
  ["M9", 187.080, 94.560],
  ["M9", 51.080, 128.560],
  ["M9", 51.080, 136.560],
  ["M9", 51.080, 144.560],
  ["M9", 43.080, 128.560],
  ["M9", 43.080, 136.560],
  ["M9", 43.080, 144.560],
  ["M9", 99.080, 128.560],
  ["M9", 99.080, 136.560],
  ["M9", 99.080, 144.560],
  ["M9", 91.080, 128.560],
  ["M9", 91.080, 136.560],
  ["M9", 91.080, 144.560],
  ["M9", 147.080, 128.560],
  ["M9", 147.080, 136.560],
  ["M9", 147.080, 144.560],
  ["M9", 139.080, 128.560],
  ["M9", 139.080, 136.560],
  ["M9", 139.080, 144.560],
  ["M9", 195.080, 128.560],
  ["M9", 195.080, 136.560],
  ["M9", 195.080, 144.560],
  ["M9", 187.080, 128.560],
  ["M9", 187.080, 136.560],
  ["M9", 187.080, 144.560],
  ["M9", 51.080, 178.560],
  ["M9", 51.080, 186.560],
  ["M9", 51.080, 194.560],
  ["M9", 43.080, 178.560],
  ["M9", 43.080, 186.560],
  ["M9", 43.080, 194.560],
  ["M9", 99.080, 178.560],
  ["M9", 99.080, 186.560],
  ["M9", 99.080, 194.560],
  ["M9", 91.080, 178.560],
  ["M9", 91.080, 186.560],
  ["M9", 91.080, 194.560],
  ["M9", 147.080, 178.560],
  ["M9", 147.080, 186.560],
  ["M9", 147.080, 194.560],
  ["M9", 139.080, 178.560],
  ["M9", 139.080, 186.560],
  ["M9", 139.080, 194.560],
  ["M9", 195.080, 178.560],
  ["M9", 195.080, 186.560],
  ["M9", 195.080, 194.560],
  ["M9", 187.080, 178.560],
  ["M9", 187.080, 186.560],
  ["M9", 187.080, 194.560],
  ["M9", 51.080, 228.560],
  ["M9", 51.080, 236.560],
  ["M9", 51.080, 244.560],
  ["M9", 43.080, 228.560],
  ["M9", 43.080, 236.560],
  ["M9", 43.080, 244.560],
  ["M9", 99.080, 228.560],
  ["M9", 99.080, 236.560],
  ["M9", 99.080, 244.560],
  ["M9", 91.080, 228.560],
  ["M9", 91.080, 236.560],
  ["M9", 91.080, 244.560],
  ["M9", 147.080, 228.560],
  ["M9", 147.080, 236.560],
  ["M9", 147.080, 244.560],
  ["M9", 139.080, 228.560],
  ["M9", 139.080, 236.560],
  ["M9", 139.080, 244.560],
  ["M9", 195.080, 228.560],
  ["M9", 195.080, 236.560],
  ["M9", 195.080, 244.560],
  ["M9", 187.080, 228.560],
  ["M9", 187.080, 236.560],
  ["M9", 187.080, 244.560],
  ["M9", 51.080, 278.560],
  ["M9", 51.080, 286.560],
  ["M9", 51.080, 294.560],
  ["M9", 43.080, 278.560],
  ["M9", 43.080, 286.560],
  ["M9", 43.080, 294.560],
  ["M9", 99.080, 278.560],
  ["M9", 99.080, 286.560],
  ["M9", 99.080, 294.560],
  ["M9", 91.080, 278.560],
  ["M9", 91.080, 286.560],
  ["M9", 91.080, 294.560],
  ["M9", 147.080, 278.560],
  ["M9", 147.080, 286.560],
  ["M9", 147.080, 294.560],
  ["M9", 139.080, 278.560],
  ["M9", 139.080, 286.560],
  ["M9", 139.080, 294.560],
  ["M9", 195.080, 278.560],
  ["M9", 195.080, 286.560],
  ["M9", 195.080, 294.560],
  ["M9", 187.080, 278.560],
  ["M9", 187.080, 286.560],
  ["M9", 187.080, 294.560],
  ["M9", 51.080, 328.560],
  ["M9", 51.080, 336.560],
  ["M9", 51.080, 344.560],
  ["M9", 43.080, 328.560],
  ["M9", 43.080, 336.560],
  ["M9", 43.080, 344.560],
  ["M9", 99.080, 328.560],
  ["M9", 99.080, 336.560],
  ["M9", 99.080, 344.560],
  ["M9", 91.080, 328.560],
  ["M9", 91.080, 336.560],
  ["M9", 91.080, 344.560],
  ["M9", 147.080, 328.560],
  ["M9", 147.080, 336.560],
  ["M9", 147.080, 344.560],
  ["M9", 139.080, 328.560],
  ["M9", 139.080, 336.560],
  ["M9", 139.080, 344.560],
  ["M9", 195.080, 328.560],
  ["M9", 195.080, 336.560],
  ["M9", 195.080, 344.560],
  ["M9", 187.080, 328.560],
  ["M9", 187.080, 336.560],
  ["M9", 187.080, 344.560],
  ["M9", 51.080, 378.560],
  ["M9", 51.080, 386.560],
  ["M9", 51.080, 394.560],
  ["M9", 43.080, 378.560],
  ["M9", 43.080, 386.560],
  ["M9", 43.080, 394.560],
  ["M9", 99.080, 378.560],
  ["M9", 99.080, 386.560],
  ["M9", 99.080, 394.560],
  ["M9", 91.080, 378.560],
  ["M9", 91.080, 386.560],
  ["M9", 91.080, 394.560],
  ["M9", 147.080, 378.560],
  ["M9", 147.080, 386.560],
  ["M9", 147.080, 394.560],
  ["M9", 139.080, 378.560],
  ["M9", 139.080, 386.560],
  ["M9", 139.080, 394.560],
  ["M9", 195.080, 378.560],
  ["M9", 195.080, 386.560],
  ["M9", 195.080, 394.560],
  ["M9", 187.080, 378.560],
  ["M9", 187.080, 386.560],
  ["M9", 187.080, 394.560],
  ["M9", 51.080, 428.560],
  ["M9", 51.080, 436.560],
  ["M9", 51.080, 444.560],
  ["M9", 43.080, 428.560],
  ["M9", 43.080, 436.560],
  ["M9", 43.080, 444.560],
  ["M9", 99.080, 428.560],
  ["M9", 99.080, 436.560],
  ["M9", 99.080, 444.560],
  ["M9", 91.080, 428.560],
  ["M9", 91.080, 436.560],
  ["M9", 91.080, 444.560],
  ["M9", 147.080, 428.560],
  ["M9", 147.080, 436.560],
  ["M9", 147.080, 444.560],
  ["M9", 139.080, 428.560],
  ["M9", 139.080, 436.560],
  ["M9", 139.080, 444.560],
  ["M9", 195.080, 428.560],
  ["M9", 195.080, 436.560],
  ["M9", 195.080, 444.560],
  ["M9", 187.080, 428.560],
  ["M9", 187.080, 436.560],
  ["M9", 187.080, 444.560],
  ["M9", 51.080, 478.560],
  ["M9", 51.080, 486.560],
  ["M9", 51.080, 494.560],
  ["M9", 43.080, 478.560],
  ["M9", 43.080, 486.560],
  ["M9", 43.080, 494.560],
  ["M9", 99.080, 478.560],
  ["M9", 99.080, 486.560],
  ["M9", 99.080, 494.560],
  ["M9", 91.080, 478.560],
  ["M9", 91.080, 486.560],
  ["M9", 91.080, 494.560],
  ["M9", 147.080, 478.560],
  ["M9", 147.080, 486.560],
  ["M9", 147.080, 494.560],
  ["M9", 139.080, 478.560],
  ["M9", 139.080, 486.560],
  ["M9", 139.080, 494.560],
  ["M9", 195.080, 478.560],
  ["M9", 195.080, 486.560],
  ["M9", 195.080, 494.560],
  ["M9", 187.080, 478.560],
  ["M9", 187.080, 486.560],
  ["M9", 187.080, 494.560],
  ["M9", 51.080, 528.560],
  ["M9", 51.080, 536.560],
  ["M9", 51.080, 544.560],
  ["M9", 43.080, 528.560],
  ["M9", 43.080, 536.560],
  ["M9", 43.080, 544.560],
  ["M9", 99.080, 528.560],
  ["M9", 99.080, 536.560],
  ["M9", 99.080, 544.560],
  ["M9", 91.080, 528.560],
  ["M9", 91.080, 536.560],
  ["M9", 91.080, 544.560],
  ["M9", 147.080, 528.560],
  ["M9", 147.080, 536.560],
  ["M9", 147.080, 544.560],
  ["M9", 139.080, 528.560],
  ["M9", 139.080, 536.560],
  ["M9", 139.080, 544.560],
  ["M9", 195.080, 528.560],
  ["M9", 195.080, 536.560],
  ["M9", 195.080, 544.560],
  ["M9", 187.080, 528.560],
  ["M9", 187.080, 536.560],
  ["M9", 187.080, 544.560],
  ["M9", 51.080, 578.560],
  ["M9", 51.080, 586.560],
  ["M9", 51.080, 594.560],
  ["M9", 43.080, 578.560],
  ["M9", 43.080, 586.560],
  ["M9", 43.080, 594.560],
  ["M9", 99.080, 578.560],
  ["M9", 99.080, 586.560],
  ["M9", 99.080, 594.560],
  ["M9", 91.080, 578.560],
  ["M9", 91.080, 586.560],
  ["M9", 91.080, 594.560],
  ["M9", 147.080, 578.560],
  ["M9", 147.080, 586.560],
  ["M9", 147.080, 594.560],
  ["M9", 139.080, 578.560],
  ["M9", 139.080, 586.560],
  ["M9", 139.080, 594.560],
  ["M9", 195.080, 578.560],
  ["M9", 195.080, 586.560],
  ["M9", 195.080, 594.560],
  ["M9", 187.080, 578.560],
  ["M9", 187.080, 586.560],
  ["M9", 187.080, 594.560],
  ["M9", 51.080, 628.560],
  ["M9", 51.080, 636.560],
  ["M9", 51.080, 644.560],
  ["M9", 43.080, 628.560],
  ["M9", 43.080, 636.560],
  ["M9", 43.080, 644.560],
  ["M9", 99.080, 628.560],
  ["M9", 99.080, 636.560],
  ["M9", 99.080, 644.560],
  ["M9", 91.080, 628.560],
  ["M9", 91.080, 636.560],
  ["M9", 91.080, 644.560],
  ["M9", 147.080, 628.560],
  ["M9", 147.080, 636.560],
  ["M9", 147.080, 644.560],
  ["M9", 139.080, 628.560],
  ["M9", 139.080, 636.560],
  ["M9", 139.080, 644.560],
  ["M9", 195.080, 628.560],
  ["M9", 195.080, 636.560],
  ["M9", 195.080, 644.560],
  ["M9", 187.080, 628.560],
  ["M9", 187.080, 636.560],
  ["M9", 187.080, 644.560],
  ["M9", 51.080, 678.560],
  ["M9", 51.080, 686.560],
  ["M9", 51.080, 694.560],
  ["M9", 43.080, 678.560],
  ["M9", 43.080, 686.560],
  ["M9", 43.080, 694.560],
  ["M9", 99.080, 678.560],
  ["M9", 99.080, 686.560],
  ["M9", 99.080, 694.560],
  ["M9", 91.080, 678.560],
  ["M9", 91.080, 686.560],
  ["M9", 91.080, 694.560],
  ["M9", 147.080, 678.560],
  ["M9", 147.080, 686.560],
  ["M9", 147.080, 694.560],
  ["M9", 139.080, 678.560],
  ["M9", 139.080, 686.560],
  ["M9", 139.080, 694.560],
  ["M9", 195.080, 678.560],
  ["M9", 195.080, 686.560],
  ["M9", 195.080, 694.560],
  ["M9", 187.080, 678.560],
  ["M9", 187.080, 686.560],
  ["M9", 187.080, 694.560],
  ["M9", 51.080, 728.560],
  ["M9", 51.080, 736.560],
  ["M9", 51.080, 744.560],
  ["M9", 43.080, 728.560],
  ["M9", 43.080, 736.560],
  ["M9", 43.080, 744.560],
  ["M9", 99.080, 728.560],
  ["M9", 99.080, 736.560],
  ["M9", 99.080, 744.560],
  ["M9", 91.080, 728.560],
  ["M9", 91.080, 736.560],
  ["M9", 91.080, 744.560],
  ["M9", 147.080, 728.560],
  ["M9", 147.080, 736.560],
  ["M9", 147.080, 744.560],
  ["M9", 139.080, 728.560],
  ["M9", 139.080, 736.560],
  ["M9", 139.080, 744.560],
  ["M9", 195.080, 728.560],
  ["M9", 195.080, 736.560],
  ["M9", 195.080, 744.560],
  ["M9", 187.080, 728.560],
  ["M9", 187.080, 736.560],
  ["M9", 187.080, 744.560],
  ["M9", 51.080, 778.560],
  ["M9", 51.080, 786.560],
  ["M9", 51.080, 794.560],
  ["M9", 43.080, 778.560],
  ["M9", 43.080, 786.560],
  ["M9", 43.080, 794.560],
  ["M9", 99.080, 778.560],
  ["M9", 99.080, 786.560],
  ["M9", 99.080, 794.560],
  ["M9", 91.080, 778.560],
  ["M9", 91.080, 786.560],
  ["M9", 91.080, 794.560],
  ["M9", 147.080, 778.560],
  ["M9", 147.080, 786.560],
  ["M9", 147.080, 794.560],
  ["M9", 139.080, 778.560],
  ["M9", 139.080, 786.560],
  ["M9", 139.080, 794.560],
  ["M9", 195.080, 778.560],
  ["M9", 195.080, 786.560],
  ["M9", 195.080, 794.560],
  ["M9", 187.080, 778.560],
  ["M9", 187.080, 786.560],
  ["M9", 187.080, 794.560]
]
