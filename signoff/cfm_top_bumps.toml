# Supply bumps of cfm_top, each rail every 50.0 um, 16.0 um pads on M9
# Written by flow/top_bumps.tcl at the floorplan stage and copied by make top-bumps
[power]
sources.VDD = [
  ["M9", 23.080, 11.740],
  ["M9", 23.080, 19.740],
  ["M9", 23.080, 27.740],
  ["M9", 15.080, 11.740],
  ["M9", 15.080, 19.740],
  ["M9", 15.080, 27.740],
  ["M9", 71.080, 11.740],
  ["M9", 71.080, 19.740],
  ["M9", 71.080, 27.740],
  ["M9", 63.080, 11.740],
  ["M9", 63.080, 19.740],
  ["M9", 63.080, 27.740],
  ["M9", 119.080, 11.740],
  ["M9", 119.080, 19.740],
  ["M9", 119.080, 27.740],
  ["M9", 111.080, 11.740],
  ["M9", 111.080, 19.740],
  ["M9", 111.080, 27.740],
  ["M9", 175.080, 11.740],
  ["M9", 175.080, 19.740],
  ["M9", 175.080, 27.740],
  ["M9", 167.080, 11.740],
  ["M9", 167.080, 19.740],
  ["M9", 167.080, 27.740],
  ["M9", 223.080, 11.740],
  ["M9", 223.080, 19.740],
  ["M9", 223.080, 27.740],
  ["M9", 215.080, 11.740],
  ["M9", 215.080, 19.740],
  ["M9", 215.080, 27.740],
  ["M9", 23.080, 61.740],
  ["M9", 23.080, 69.740],
  ["M9", 23.080, 77.740],
  ["M9", 15.080, 61.740],
  ["M9", 15.080, 69.740],
  ["M9", 15.080, 77.740],
  ["M9", 71.080, 61.740],
  ["M9", 71.080, 69.740],
  ["M9", 71.080, 77.740],
  ["M9", 63.080, 61.740],
  ["M9", 63.080, 69.740],
  ["M9", 63.080, 77.740],
  ["M9", 119.080, 61.740],
  ["M9", 119.080, 69.740],
  ["M9", 119.080, 77.740],
  ["M9", 111.080, 61.740],
  ["M9", 111.080, 69.740],
  ["M9", 111.080, 77.740],
  ["M9", 175.080, 61.740],
  ["M9", 175.080, 69.740],
  ["M9", 175.080, 77.740],
  ["M9", 167.080, 61.740],
  ["M9", 167.080, 69.740],
  ["M9", 167.080, 77.740],
  ["M9", 223.080, 61.740],
  ["M9", 223.080, 69.740],
  ["M9", 223.080, 77.740],
  ["M9", 215.080, 61.740],
  ["M9", 215.080, 69.740],
  ["M9", 215.080, 77.740],
  ["M9", 23.080, 111.740],
  ["M9", 23.080, 119.740],
  ["M9", 23.080, 127.740],
  ["M9", 15.080, 111.740],
  ["M9", 15.080, 119.740],
  ["M9", 15.080, 127.740],
  ["M9", 71.080, 111.740],
  ["M9", 71.080, 119.740],
  ["M9", 71.080, 127.740],
  ["M9", 63.080, 111.740],
  ["M9", 63.080, 119.740],
  ["M9", 63.080, 127.740],
  ["M9", 119.080, 111.740],
  ["M9", 119.080, 119.740],
  ["M9", 119.080, 127.740],
  ["M9", 111.080, 111.740],
  ["M9", 111.080, 119.740],
  ["M9", 111.080, 127.740],
  ["M9", 175.080, 111.740],
  ["M9", 175.080, 119.740],
  ["M9", 175.080, 127.740],
  ["M9", 167.080, 111.740],
  ["M9", 167.080, 119.740],
  ["M9", 167.080, 127.740],
  ["M9", 223.080, 111.740],
  ["M9", 223.080, 119.740],
  ["M9", 223.080, 127.740],
  ["M9", 215.080, 111.740],
  ["M9", 215.080, 119.740],
  ["M9", 215.080, 127.740],
  ["M9", 23.080, 161.740],
  ["M9", 23.080, 169.740],
  ["M9", 23.080, 177.740],
  ["M9", 15.080, 161.740],
  ["M9", 15.080, 169.740],
  ["M9", 15.080, 177.740],
  ["M9", 71.080, 161.740],
  ["M9", 71.080, 169.740],
  ["M9", 71.080, 177.740],
  ["M9", 63.080, 161.740],
  ["M9", 63.080, 169.740],
  ["M9", 63.080, 177.740],
  ["M9", 119.080, 161.740],
  ["M9", 119.080, 169.740],
  ["M9", 119.080, 177.740],
  ["M9", 111.080, 161.740],
  ["M9", 111.080, 169.740],
  ["M9", 111.080, 177.740],
  ["M9", 175.080, 161.740],
  ["M9", 175.080, 169.740],
  ["M9", 175.080, 177.740],
  ["M9", 167.080, 161.740],
  ["M9", 167.080, 169.740],
  ["M9", 167.080, 177.740],
  ["M9", 223.080, 161.740],
  ["M9", 223.080, 169.740],
  ["M9", 223.080, 177.740],
  ["M9", 215.080, 161.740],
  ["M9", 215.080, 169.740],
  ["M9", 215.080, 177.740],
  ["M9", 23.080, 211.740],
  ["M9", 23.080, 219.740],
  ["M9", 23.080, 227.740],
  ["M9", 15.080, 211.740],
  ["M9", 15.080, 219.740],
  ["M9", 15.080, 227.740],
  ["M9", 71.080, 211.740],
  ["M9", 71.080, 219.740],
  ["M9", 71.080, 227.740],
  ["M9", 63.080, 211.740],
  ["M9", 63.080, 219.740],
  ["M9", 63.080, 227.740],
  ["M9", 119.080, 211.740],
  ["M9", 119.080, 219.740],
  ["M9", 119.080, 227.740],
  ["M9", 111.080, 211.740],
  ["M9", 111.080, 219.740],
  ["M9", 111.080, 227.740],
  ["M9", 175.080, 211.740],
  ["M9", 175.080, 219.740],
  ["M9", 175.080, 227.740],
  ["M9", 167.080, 211.740],
  ["M9", 167.080, 219.740],
  ["M9", 167.080, 227.740],
  ["M9", 223.080, 211.740],
  ["M9", 223.080, 219.740],
  ["M9", 223.080, 227.740],
  ["M9", 215.080, 211.740],
  ["M9", 215.080, 219.740],
  ["M9", 215.080, 227.740],
  ["M9", 23.080, 261.740],
  ["M9", 23.080, 269.740],
  ["M9", 23.080, 277.740],
  ["M9", 15.080, 261.740],
  ["M9", 15.080, 269.740],
  ["M9", 15.080, 277.740],
  ["M9", 71.080, 261.740],
  ["M9", 71.080, 269.740],
  ["M9", 71.080, 277.740],
  ["M9", 63.080, 261.740],
  ["M9", 63.080, 269.740],
  ["M9", 63.080, 277.740],
  ["M9", 119.080, 261.740],
  ["M9", 119.080, 269.740],
  ["M9", 119.080, 277.740],
  ["M9", 111.080, 261.740],
  ["M9", 111.080, 269.740],
  ["M9", 111.080, 277.740],
  ["M9", 175.080, 261.740],
  ["M9", 175.080, 269.740],
  ["M9", 175.080, 277.740],
  ["M9", 167.080, 261.740],
  ["M9", 167.080, 269.740],
  ["M9", 167.080, 277.740],
  ["M9", 223.080, 261.740],
  ["M9", 223.080, 269.740],
  ["M9", 223.080, 277.740],
  ["M9", 215.080, 261.740],
  ["M9", 215.080, 269.740],
  ["M9", 215.080, 277.740],
  ["M9", 23.080, 311.740],
  ["M9", 23.080, 319.740],
  ["M9", 23.080, 327.740],
  ["M9", 15.080, 311.740],
  ["M9", 15.080, 319.740],
  ["M9", 15.080, 327.740],
  ["M9", 71.080, 311.740],
  ["M9", 71.080, 319.740],
  ["M9", 71.080, 327.740],
  ["M9", 63.080, 311.740],
  ["M9", 63.080, 319.740],
  ["M9", 63.080, 327.740],
  ["M9", 119.080, 311.740],
  ["M9", 119.080, 319.740],
  ["M9", 119.080, 327.740],
  ["M9", 111.080, 311.740],
  ["M9", 111.080, 319.740],
  ["M9", 111.080, 327.740],
  ["M9", 175.080, 311.740],
  ["M9", 175.080, 319.740],
  ["M9", 175.080, 327.740],
  ["M9", 167.080, 311.740],
  ["M9", 167.080, 319.740],
  ["M9", 167.080, 327.740],
  ["M9", 223.080, 311.740],
  ["M9", 223.080, 319.740],
  ["M9", 223.080, 327.740],
  ["M9", 215.080, 311.740],
  ["M9", 215.080, 319.740],
  ["M9", 215.080, 327.740],
  ["M9", 23.080, 361.740],
  ["M9", 23.080, 369.740],
  ["M9", 23.080, 377.740],
  ["M9", 15.080, 361.740],
  ["M9", 15.080, 369.740],
  ["M9", 15.080, 377.740],
  ["M9", 71.080, 361.740],
  ["M9", 71.080, 369.740],
  ["M9", 71.080, 377.740],
  ["M9", 63.080, 361.740],
  ["M9", 63.080, 369.740],
  ["M9", 63.080, 377.740],
  ["M9", 119.080, 361.740],
  ["M9", 119.080, 369.740],
  ["M9", 119.080, 377.740],
  ["M9", 111.080, 361.740],
  ["M9", 111.080, 369.740],
  ["M9", 111.080, 377.740],
  ["M9", 175.080, 361.740],
  ["M9", 175.080, 369.740],
  ["M9", 175.080, 377.740],
  ["M9", 167.080, 361.740],
  ["M9", 167.080, 369.740],
  ["M9", 167.080, 377.740],
  ["M9", 223.080, 361.740],
  ["M9", 223.080, 369.740],
  ["M9", 223.080, 377.740],
  ["M9", 215.080, 361.740],
  ["M9", 215.080, 369.740],
  ["M9", 215.080, 377.740],
  ["M9", 23.080, 411.740],
  ["M9", 23.080, 419.740],
  ["M9", 23.080, 427.740],
  ["M9", 15.080, 411.740],
  ["M9", 15.080, 419.740],
  ["M9", 15.080, 427.740],
  ["M9", 71.080, 411.740],
  ["M9", 71.080, 419.740],
  ["M9", 71.080, 427.740],
  ["M9", 63.080, 411.740],
  ["M9", 63.080, 419.740],
  ["M9", 63.080, 427.740],
  ["M9", 119.080, 411.740],
  ["M9", 119.080, 419.740],
  ["M9", 119.080, 427.740],
  ["M9", 111.080, 411.740],
  ["M9", 111.080, 419.740],
  ["M9", 111.080, 427.740],
  ["M9", 175.080, 411.740],
  ["M9", 175.080, 419.740],
  ["M9", 175.080, 427.740],
  ["M9", 167.080, 411.740],
  ["M9", 167.080, 419.740],
  ["M9", 167.080, 427.740],
  ["M9", 223.080, 411.740],
  ["M9", 223.080, 419.740],
  ["M9", 223.080, 427.740],
  ["M9", 215.080, 411.740],
  ["M9", 215.080, 419.740],
  ["M9", 215.080, 427.740],
  ["M9", 23.080, 461.740],
  ["M9", 23.080, 469.740],
  ["M9", 23.080, 477.740],
  ["M9", 15.080, 461.740],
  ["M9", 15.080, 469.740],
  ["M9", 15.080, 477.740],
  ["M9", 71.080, 461.740],
  ["M9", 71.080, 469.740],
  ["M9", 71.080, 477.740],
  ["M9", 63.080, 461.740],
  ["M9", 63.080, 469.740],
  ["M9", 63.080, 477.740],
  ["M9", 119.080, 461.740],
  ["M9", 119.080, 469.740],
  ["M9", 119.080, 477.740],
  ["M9", 111.080, 461.740],
  ["M9", 111.080, 469.740],
  ["M9", 111.080, 477.740],
  ["M9", 175.080, 461.740],
  ["M9", 175.080, 469.740],
  ["M9", 175.080, 477.740],
  ["M9", 167.080, 461.740],
  ["M9", 167.080, 469.740],
  ["M9", 167.080, 477.740],
  ["M9", 223.080, 461.740],
  ["M9", 223.080, 469.740],
  ["M9", 223.080, 477.740],
  ["M9", 215.080, 461.740],
  ["M9", 215.080, 469.740],
  ["M9", 215.080, 477.740],
  ["M9", 23.080, 511.740],
  ["M9", 23.080, 519.740],
  ["M9", 23.080, 527.740],
  ["M9", 15.080, 511.740],
  ["M9", 15.080, 519.740],
  ["M9", 15.080, 527.740],
  ["M9", 71.080, 511.740],
  ["M9", 71.080, 519.740],
  ["M9", 71.080, 527.740],
  ["M9", 63.080, 511.740],
  ["M9", 63.080, 519.740],
  ["M9", 63.080, 527.740],
  ["M9", 119.080, 511.740],
  ["M9", 119.080, 519.740],
  ["M9", 119.080, 527.740],
  ["M9", 111.080, 511.740],
  ["M9", 111.080, 519.740],
  ["M9", 111.080, 527.740],
  ["M9", 175.080, 511.740],
  ["M9", 175.080, 519.740],
  ["M9", 175.080, 527.740],
  ["M9", 167.080, 511.740],
  ["M9", 167.080, 519.740],
  ["M9", 167.080, 527.740],
  ["M9", 223.080, 511.740],
  ["M9", 223.080, 519.740],
  ["M9", 223.080, 527.740],
  ["M9", 215.080, 511.740],
  ["M9", 215.080, 519.740],
  ["M9", 215.080, 527.740],
  ["M9", 23.080, 561.740],
  ["M9", 23.080, 569.740],
  ["M9", 23.080, 577.740],
  ["M9", 15.080, 561.740],
  ["M9", 15.080, 569.740],
  ["M9", 15.080, 577.740],
  ["M9", 71.080, 561.740],
  ["M9", 71.080, 569.740],
  ["M9", 71.080, 577.740],
  ["M9", 63.080, 561.740],
  ["M9", 63.080, 569.740],
  ["M9", 63.080, 577.740],
  ["M9", 119.080, 561.740],
  ["M9", 119.080, 569.740],
  ["M9", 119.080, 577.740],
  ["M9", 111.080, 561.740],
  ["M9", 111.080, 569.740],
  ["M9", 111.080, 577.740],
  ["M9", 175.080, 561.740],
  ["M9", 175.080, 569.740],
  ["M9", 175.080, 577.740],
  ["M9", 167.080, 561.740],
  ["M9", 167.080, 569.740],
  ["M9", 167.080, 577.740],
  ["M9", 223.080, 561.740],
  ["M9", 223.080, 569.740],
  ["M9", 223.080, 577.740],
  ["M9", 215.080, 561.740],
  ["M9", 215.080, 569.740],
  ["M9", 215.080, 577.740],
  ["M9", 23.080, 611.740],
  ["M9", 23.080, 619.740],
  ["M9", 23.080, 627.740],
  ["M9", 15.080, 611.740],
  ["M9", 15.080, 619.740],
  ["M9", 15.080, 627.740],
  ["M9", 71.080, 611.740],
  ["M9", 71.080, 619.740],
  ["M9", 71.080, 627.740],
  ["M9", 63.080, 611.740],
  ["M9", 63.080, 619.740],
  ["M9", 63.080, 627.740],
  ["M9", 119.080, 611.740],
  ["M9", 119.080, 619.740],
  ["M9", 119.080, 627.740],
  ["M9", 111.080, 611.740],
  ["M9", 111.080, 619.740],
  ["M9", 111.080, 627.740],
  ["M9", 175.080, 611.740],
  ["M9", 175.080, 619.740],
  ["M9", 175.080, 627.740],
  ["M9", 167.080, 611.740],
  ["M9", 167.080, 619.740],
  ["M9", 167.080, 627.740],
  ["M9", 223.080, 611.740],
  ["M9", 223.080, 619.740],
  ["M9", 223.080, 627.740],
  ["M9", 215.080, 611.740],
  ["M9", 215.080, 619.740],
  ["M9", 215.080, 627.740],
  ["M9", 23.080, 661.740],
  ["M9", 23.080, 669.740],
  ["M9", 23.080, 677.740],
  ["M9", 15.080, 661.740],
  ["M9", 15.080, 669.740],
  ["M9", 15.080, 677.740],
  ["M9", 71.080, 661.740],
  ["M9", 71.080, 669.740],
  ["M9", 71.080, 677.740],
  ["M9", 63.080, 661.740],
  ["M9", 63.080, 669.740],
  ["M9", 63.080, 677.740],
  ["M9", 119.080, 661.740],
  ["M9", 119.080, 669.740],
  ["M9", 119.080, 677.740],
  ["M9", 111.080, 661.740],
  ["M9", 111.080, 669.740],
  ["M9", 111.080, 677.740],
  ["M9", 175.080, 661.740],
  ["M9", 175.080, 669.740],
  ["M9", 175.080, 677.740],
  ["M9", 167.080, 661.740],
  ["M9", 167.080, 669.740],
  ["M9", 167.080, 677.740],
  ["M9", 223.080, 661.740],
  ["M9", 223.080, 669.740],
  ["M9", 223.080, 677.740],
  ["M9", 215.080, 661.740],
  ["M9", 215.080, 669.740],
  ["M9", 215.080, 677.740],
  ["M9", 23.080, 711.740],
  ["M9", 23.080, 719.740],
  ["M9", 23.080, 727.740],
  ["M9", 15.080, 711.740],
  ["M9", 15.080, 719.740],
  ["M9", 15.080, 727.740],
  ["M9", 71.080, 711.740],
  ["M9", 71.080, 719.740],
  ["M9", 71.080, 727.740],
  ["M9", 63.080, 711.740],
  ["M9", 63.080, 719.740],
  ["M9", 63.080, 727.740],
  ["M9", 119.080, 711.740],
  ["M9", 119.080, 719.740],
  ["M9", 119.080, 727.740],
  ["M9", 111.080, 711.740],
  ["M9", 111.080, 719.740],
  ["M9", 111.080, 727.740],
  ["M9", 175.080, 711.740],
  ["M9", 175.080, 719.740],
  ["M9", 175.080, 727.740],
  ["M9", 167.080, 711.740],
  ["M9", 167.080, 719.740],
  ["M9", 167.080, 727.740],
  ["M9", 223.080, 711.740],
  ["M9", 223.080, 719.740],
  ["M9", 223.080, 727.740],
  ["M9", 215.080, 711.740],
  ["M9", 215.080, 719.740],
  ["M9", 215.080, 727.740],
  ["M9", 23.080, 761.740],
  ["M9", 23.080, 769.740],
  ["M9", 23.080, 777.740],
  ["M9", 15.080, 761.740],
  ["M9", 15.080, 769.740],
  ["M9", 15.080, 777.740],
  ["M9", 71.080, 761.740],
  ["M9", 71.080, 769.740],
  ["M9", 71.080, 777.740],
  ["M9", 63.080, 761.740],
  ["M9", 63.080, 769.740],
  ["M9", 63.080, 777.740],
  ["M9", 119.080, 761.740],
  ["M9", 119.080, 769.740],
  ["M9", 119.080, 777.740],
  ["M9", 111.080, 761.740],
  ["M9", 111.080, 769.740],
  ["M9", 111.080, 777.740],
  ["M9", 175.080, 761.740],
  ["M9", 175.080, 769.740],
  ["M9", 175.080, 777.740],
  ["M9", 167.080, 761.740],
  ["M9", 167.080, 769.740],
  ["M9", 167.080, 777.740],
  ["M9", 223.080, 761.740],
  ["M9", 223.080, 769.740],
  ["M9", 223.080, 777.740],
  ["M9", 215.080, 761.740],
  ["M9", 215.080, 769.740],
  ["M9", 215.080, 777.740]
]
sources.VSS = [
  ["M9", 51.080, 36.740],
  ["M9", 51.080, 44.740],
  ["M9", 51.080, 52.740],
  ["M9", 43.080, 36.740],
  ["M9", 43.080, 44.740],
  ["M9", 43.080, 52.740],
  ["M9", 99.080, 36.740],
  ["M9", 99.080, 44.740],
  ["M9", 99.080, 52.740],
  ["M9", 91.080, 36.740],
  ["M9", 91.080, 44.740],
  ["M9", 91.080, 52.740],
  ["M9", 147.080, 36.740],
  ["M9", 147.080, 44.740],
  ["M9", 147.080, 52.740],
  ["M9", 139.080, 36.740],
  ["M9", 139.080, 44.740],
  ["M9", 139.080, 52.740],
  ["M9", 195.080, 36.740],
  ["M9", 195.080, 44.740],
  ["M9", 195.080, 52.740],
  ["M9", 187.080, 36.740],
  ["M9", 187.080, 44.740],
  ["M9", 187.080, 52.740],
  ["M9", 51.080, 86.740],
  ["M9", 51.080, 94.740],
  ["M9", 51.080, 102.740],
  ["M9", 43.080, 86.740],
  ["M9", 43.080, 94.740],
  ["M9", 43.080, 102.740],
  ["M9", 99.080, 86.740],
  ["M9", 99.080, 94.740],
  ["M9", 99.080, 102.740],
  ["M9", 91.080, 86.740],
  ["M9", 91.080, 94.740],
  ["M9", 91.080, 102.740],
  ["M9", 147.080, 86.740],
  ["M9", 147.080, 94.740],
  ["M9", 147.080, 102.740],
  ["M9", 139.080, 86.740],
  ["M9", 139.080, 94.740],
  ["M9", 139.080, 102.740],
  ["M9", 195.080, 86.740],
  ["M9", 195.080, 94.740],
  ["M9", 195.080, 102.740],
  ["M9", 187.080, 86.740],
  ["M9", 187.080, 94.740],
  ["M9", 187.080, 102.740],
  ["M9", 51.080, 136.740],
  ["M9", 51.080, 144.740],
  ["M9", 51.080, 152.740],
  ["M9", 43.080, 136.740],
  ["M9", 43.080, 144.740],
  ["M9", 43.080, 152.740],
  ["M9", 99.080, 136.740],
  ["M9", 99.080, 144.740],
  ["M9", 99.080, 152.740],
  ["M9", 91.080, 136.740],
  ["M9", 91.080, 144.740],
  ["M9", 91.080, 152.740],
  ["M9", 147.080, 136.740],
  ["M9", 147.080, 144.740],
  ["M9", 147.080, 152.740],
  ["M9", 139.080, 136.740],
  ["M9", 139.080, 144.740],
  ["M9", 139.080, 152.740],
  ["M9", 195.080, 136.740],
  ["M9", 195.080, 144.740],
  ["M9", 195.080, 152.740],
  ["M9", 187.080, 136.740],
  ["M9", 187.080, 144.740],
  ["M9", 187.080, 152.740],
  ["M9", 51.080, 186.740],
  ["M9", 51.080, 194.740],
  ["M9", 51.080, 202.740],
  ["M9", 43.080, 186.740],
  ["M9", 43.080, 194.740],
  ["M9", 43.080, 202.740],
  ["M9", 99.080, 186.740],
  ["M9", 99.080, 194.740],
  ["M9", 99.080, 202.740],
  ["M9", 91.080, 186.740],
  ["M9", 91.080, 194.740],
  ["M9", 91.080, 202.740],
  ["M9", 147.080, 186.740],
  ["M9", 147.080, 194.740],
  ["M9", 147.080, 202.740],
  ["M9", 139.080, 186.740],
  ["M9", 139.080, 194.740],
  ["M9", 139.080, 202.740],
  ["M9", 195.080, 186.740],
  ["M9", 195.080, 194.740],
  ["M9", 195.080, 202.740],
  ["M9", 187.080, 186.740],
  ["M9", 187.080, 194.740],
  ["M9", 187.080, 202.740],
  ["M9", 51.080, 236.740],
  ["M9", 51.080, 244.740],
  ["M9", 51.080, 252.740],
  ["M9", 43.080, 236.740],
  ["M9", 43.080, 244.740],
  ["M9", 43.080, 252.740],
  ["M9", 99.080, 236.740],
  ["M9", 99.080, 244.740],
  ["M9", 99.080, 252.740],
  ["M9", 91.080, 236.740],
  ["M9", 91.080, 244.740],
  ["M9", 91.080, 252.740],
  ["M9", 147.080, 236.740],
  ["M9", 147.080, 244.740],
  ["M9", 147.080, 252.740],
  ["M9", 139.080, 236.740],
  ["M9", 139.080, 244.740],
  ["M9", 139.080, 252.740],
  ["M9", 195.080, 236.740],
  ["M9", 195.080, 244.740],
  ["M9", 195.080, 252.740],
  ["M9", 187.080, 236.740],
  ["M9", 187.080, 244.740],
  ["M9", 187.080, 252.740],
  ["M9", 51.080, 286.740],
  ["M9", 51.080, 294.740],
  ["M9", 51.080, 302.740],
  ["M9", 43.080, 286.740],
  ["M9", 43.080, 294.740],
  ["M9", 43.080, 302.740],
  ["M9", 99.080, 286.740],
  ["M9", 99.080, 294.740],
  ["M9", 99.080, 302.740],
  ["M9", 91.080, 286.740],
  ["M9", 91.080, 294.740],
  ["M9", 91.080, 302.740],
  ["M9", 147.080, 286.740],
  ["M9", 147.080, 294.740],
  ["M9", 147.080, 302.740],
  ["M9", 139.080, 286.740],
  ["M9", 139.080, 294.740],
  ["M9", 139.080, 302.740],
  ["M9", 195.080, 286.740],
  ["M9", 195.080, 294.740],
  ["M9", 195.080, 302.740],
  ["M9", 187.080, 286.740],
  ["M9", 187.080, 294.740],
  ["M9", 187.080, 302.740],
  ["M9", 51.080, 336.740],
  ["M9", 51.080, 344.740],
  ["M9", 51.080, 352.740],
  ["M9", 43.080, 336.740],
  ["M9", 43.080, 344.740],
  ["M9", 43.080, 352.740],
  ["M9", 99.080, 336.740],
  ["M9", 99.080, 344.740],
  ["M9", 99.080, 352.740],
  ["M9", 91.080, 336.740],
  ["M9", 91.080, 344.740],
  ["M9", 91.080, 352.740],
  ["M9", 147.080, 336.740],
  ["M9", 147.080, 344.740],
  ["M9", 147.080, 352.740],
  ["M9", 139.080, 336.740],
  ["M9", 139.080, 344.740],
  ["M9", 139.080, 352.740],
  ["M9", 195.080, 336.740],
  ["M9", 195.080, 344.740],
  ["M9", 195.080, 352.740],
  ["M9", 187.080, 336.740],
  ["M9", 187.080, 344.740],
  ["M9", 187.080, 352.740],
  ["M9", 51.080, 386.740],
  ["M9", 51.080, 394.740],
  ["M9", 51.080, 402.740],
  ["M9", 43.080, 386.740],
  ["M9", 43.080, 394.740],
  ["M9", 43.080, 402.740],
  ["M9", 99.080, 386.740],
  ["M9", 99.080, 394.740],
  ["M9", 99.080, 402.740],
  ["M9", 91.080, 386.740],
  ["M9", 91.080, 394.740],
  ["M9", 91.080, 402.740],
  ["M9", 147.080, 386.740],
  ["M9", 147.080, 394.740],
  ["M9", 147.080, 402.740],
  ["M9", 139.080, 386.740],
  ["M9", 139.080, 394.740],
  ["M9", 139.080, 402.740],
  ["M9", 195.080, 386.740],
  ["M9", 195.080, 394.740],
  ["M9", 195.080, 402.740],
  ["M9", 187.080, 386.740],
  ["M9", 187.080, 394.740],
  ["M9", 187.080, 402.740],
  ["M9", 51.080, 436.740],
  ["M9", 51.080, 444.740],
  ["M9", 51.080, 452.740],
  ["M9", 43.080, 436.740],
  ["M9", 43.080, 444.740],
  ["M9", 43.080, 452.740],
  ["M9", 99.080, 436.740],
  ["M9", 99.080, 444.740],
  ["M9", 99.080, 452.740],
  ["M9", 91.080, 436.740],
  ["M9", 91.080, 444.740],
  ["M9", 91.080, 452.740],
  ["M9", 147.080, 436.740],
  ["M9", 147.080, 444.740],
  ["M9", 147.080, 452.740],
  ["M9", 139.080, 436.740],
  ["M9", 139.080, 444.740],
  ["M9", 139.080, 452.740],
  ["M9", 195.080, 436.740],
  ["M9", 195.080, 444.740],
  ["M9", 195.080, 452.740],
  ["M9", 187.080, 436.740],
  ["M9", 187.080, 444.740],
  ["M9", 187.080, 452.740],
  ["M9", 51.080, 486.740],
  ["M9", 51.080, 494.740],
  ["M9", 51.080, 502.740],
  ["M9", 43.080, 486.740],
  ["M9", 43.080, 494.740],
  ["M9", 43.080, 502.740],
  ["M9", 99.080, 486.740],
  ["M9", 99.080, 494.740],
  ["M9", 99.080, 502.740],
  ["M9", 91.080, 486.740],
  ["M9", 91.080, 494.740],
  ["M9", 91.080, 502.740],
  ["M9", 147.080, 486.740],
  ["M9", 147.080, 494.740],
  ["M9", 147.080, 502.740],
  ["M9", 139.080, 486.740],
  ["M9", 139.080, 494.740],
  ["M9", 139.080, 502.740],
  ["M9", 195.080, 486.740],
  ["M9", 195.080, 494.740],
  ["M9", 195.080, 502.740],
  ["M9", 187.080, 486.740],
  ["M9", 187.080, 494.740],
  ["M9", 187.080, 502.740],
  ["M9", 51.080, 536.740],
  ["M9", 51.080, 544.740],
  ["M9", 51.080, 552.740],
  ["M9", 43.080, 536.740],
  ["M9", 43.080, 544.740],
  ["M9", 43.080, 552.740],
  ["M9", 99.080, 536.740],
  ["M9", 99.080, 544.740],
  ["M9", 99.080, 552.740],
  ["M9", 91.080, 536.740],
  ["M9", 91.080, 544.740],
  ["M9", 91.080, 552.740],
  ["M9", 147.080, 536.740],
  ["M9", 147.080, 544.740],
  ["M9", 147.080, 552.740],
  ["M9", 139.080, 536.740],
  ["M9", 139.080, 544.740],
  ["M9", 139.080, 552.740],
  ["M9", 195.080, 536.740],
  ["M9", 195.080, 544.740],
  ["M9", 195.080, 552.740],
  ["M9", 187.080, 536.740],
  ["M9", 187.080, 544.740],
  ["M9", 187.080, 552.740],
  ["M9", 51.080, 586.740],
  ["M9", 51.080, 594.740],
  ["M9", 51.080, 602.740],
  ["M9", 43.080, 586.740],
  ["M9", 43.080, 594.740],
  ["M9", 43.080, 602.740],
  ["M9", 99.080, 586.740],
  ["M9", 99.080, 594.740],
  ["M9", 99.080, 602.740],
  ["M9", 91.080, 586.740],
  ["M9", 91.080, 594.740],
  ["M9", 91.080, 602.740],
  ["M9", 147.080, 586.740],
  ["M9", 147.080, 594.740],
  ["M9", 147.080, 602.740],
  ["M9", 139.080, 586.740],
  ["M9", 139.080, 594.740],
  ["M9", 139.080, 602.740],
  ["M9", 195.080, 586.740],
  ["M9", 195.080, 594.740],
  ["M9", 195.080, 602.740],
  ["M9", 187.080, 586.740],
  ["M9", 187.080, 594.740],
  ["M9", 187.080, 602.740],
  ["M9", 51.080, 636.740],
  ["M9", 51.080, 644.740],
  ["M9", 51.080, 652.740],
  ["M9", 43.080, 636.740],
  ["M9", 43.080, 644.740],
  ["M9", 43.080, 652.740],
  ["M9", 99.080, 636.740],
  ["M9", 99.080, 644.740],
  ["M9", 99.080, 652.740],
  ["M9", 91.080, 636.740],
  ["M9", 91.080, 644.740],
  ["M9", 91.080, 652.740],
  ["M9", 147.080, 636.740],
  ["M9", 147.080, 644.740],
  ["M9", 147.080, 652.740],
  ["M9", 139.080, 636.740],
  ["M9", 139.080, 644.740],
  ["M9", 139.080, 652.740],
  ["M9", 195.080, 636.740],
  ["M9", 195.080, 644.740],
  ["M9", 195.080, 652.740],
  ["M9", 187.080, 636.740],
  ["M9", 187.080, 644.740],
  ["M9", 187.080, 652.740],
  ["M9", 51.080, 686.740],
  ["M9", 51.080, 694.740],
  ["M9", 51.080, 702.740],
  ["M9", 43.080, 686.740],
  ["M9", 43.080, 694.740],
  ["M9", 43.080, 702.740],
  ["M9", 99.080, 686.740],
  ["M9", 99.080, 694.740],
  ["M9", 99.080, 702.740],
  ["M9", 91.080, 686.740],
  ["M9", 91.080, 694.740],
  ["M9", 91.080, 702.740],
  ["M9", 147.080, 686.740],
  ["M9", 147.080, 694.740],
  ["M9", 147.080, 702.740],
  ["M9", 139.080, 686.740],
  ["M9", 139.080, 694.740],
  ["M9", 139.080, 702.740],
  ["M9", 195.080, 686.740],
  ["M9", 195.080, 694.740],
  ["M9", 195.080, 702.740],
  ["M9", 187.080, 686.740],
  ["M9", 187.080, 694.740],
  ["M9", 187.080, 702.740],
  ["M9", 51.080, 736.740],
  ["M9", 51.080, 744.740],
  ["M9", 51.080, 752.740],
  ["M9", 43.080, 736.740],
  ["M9", 43.080, 744.740],
  ["M9", 43.080, 752.740],
  ["M9", 99.080, 736.740],
  ["M9", 99.080, 744.740],
  ["M9", 99.080, 752.740],
  ["M9", 91.080, 736.740],
  ["M9", 91.080, 744.740],
  ["M9", 91.080, 752.740],
  ["M9", 147.080, 736.740],
  ["M9", 147.080, 744.740],
  ["M9", 147.080, 752.740],
  ["M9", 139.080, 736.740],
  ["M9", 139.080, 744.740],
  ["M9", 139.080, 752.740],
  ["M9", 195.080, 736.740],
  ["M9", 195.080, 744.740],
  ["M9", 195.080, 752.740],
  ["M9", 187.080, 736.740],
  ["M9", 187.080, 744.740],
  ["M9", 187.080, 752.740]
]
