# Supply bumps of cfm_top, each rail every 50.0 um, 16.0 um pads on M9
# Written by flow/top_bumps.tcl at the floorplan stage and copied by make top-bumps
[power]
sources.VDD = [
  ["M9", 15.080, 4.940],
  ["M9", 15.080, 12.940],
  ["M9", 15.080, 20.940],
  ["M9", 7.080, 4.940],
  ["M9", 7.080, 12.940],
  ["M9", 7.080, 20.940],
  ["M9", 63.080, 4.940],
  ["M9", 63.080, 12.940],
  ["M9", 63.080, 20.940],
  ["M9", 55.080, 4.940],
  ["M9", 55.080, 12.940],
  ["M9", 55.080, 20.940],
  ["M9", 111.080, 4.940],
  ["M9", 111.080, 12.940],
  ["M9", 111.080, 20.940],
  ["M9", 103.080, 4.940],
  ["M9", 103.080, 12.940],
  ["M9", 103.080, 20.940],
  ["M9", 167.080, 4.940],
  ["M9", 167.080, 12.940],
  ["M9", 167.080, 20.940],
  ["M9", 159.080, 4.940],
  ["M9", 159.080, 12.940],
  ["M9", 159.080, 20.940],
  ["M9", 215.080, 4.940],
  ["M9", 215.080, 12.940],
  ["M9", 215.080, 20.940],
  ["M9", 207.080, 4.940],
  ["M9", 207.080, 12.940],
  ["M9", 207.080, 20.940],
  ["M9", 15.080, 54.940],
  ["M9", 15.080, 62.940],
  ["M9", 15.080, 70.940],
  ["M9", 7.080, 54.940],
  ["M9", 7.080, 62.940],
  ["M9", 7.080, 70.940],
  ["M9", 63.080, 54.940],
  ["M9", 63.080, 62.940],
  ["M9", 63.080, 70.940],
  ["M9", 55.080, 54.940],
  ["M9", 55.080, 62.940],
  ["M9", 55.080, 70.940],
  ["M9", 111.080, 54.940],
  ["M9", 111.080, 62.940],
  ["M9", 111.080, 70.940],
  ["M9", 103.080, 54.940],
  ["M9", 103.080, 62.940],
  ["M9", 103.080, 70.940],
  ["M9", 167.080, 54.940],
  ["M9", 167.080, 62.940],
  ["M9", 167.080, 70.940],
  ["M9", 159.080, 54.940],
  ["M9", 159.080, 62.940],
  ["M9", 159.080, 70.940],
  ["M9", 215.080, 54.940],
  ["M9", 215.080, 62.940],
  ["M9", 215.080, 70.940],
  ["M9", 207.080, 54.940],
  ["M9", 207.080, 62.940],
  ["M9", 207.080, 70.940],
  ["M9", 15.080, 104.940],
  ["M9", 15.080, 112.940],
  ["M9", 15.080, 120.940],
  ["M9", 7.080, 104.940],
  ["M9", 7.080, 112.940],
  ["M9", 7.080, 120.940],
  ["M9", 63.080, 104.940],
  ["M9", 63.080, 112.940],
  ["M9", 63.080, 120.940],
  ["M9", 55.080, 104.940],
  ["M9", 55.080, 112.940],
  ["M9", 55.080, 120.940],
  ["M9", 111.080, 104.940],
  ["M9", 111.080, 112.940],
  ["M9", 111.080, 120.940],
  ["M9", 103.080, 104.940],
  ["M9", 103.080, 112.940],
  ["M9", 103.080, 120.940],
  ["M9", 167.080, 104.940],
  ["M9", 167.080, 112.940],
  ["M9", 167.080, 120.940],
  ["M9", 159.080, 104.940],
  ["M9", 159.080, 112.940],
  ["M9", 159.080, 120.940],
  ["M9", 215.080, 104.940],
  ["M9", 215.080, 112.940],
  ["M9", 215.080, 120.940],
  ["M9", 207.080, 104.940],
  ["M9", 207.080, 112.940],
  ["M9", 207.080, 120.940],
  ["M9", 15.080, 154.940],
  ["M9", 15.080, 162.940],
  ["M9", 15.080, 170.940],
  ["M9", 7.080, 154.940],
  ["M9", 7.080, 162.940],
  ["M9", 7.080, 170.940],
  ["M9", 63.080, 154.940],
  ["M9", 63.080, 162.940],
  ["M9", 63.080, 170.940],
  ["M9", 55.080, 154.940],
  ["M9", 55.080, 162.940],
  ["M9", 55.080, 170.940],
  ["M9", 111.080, 154.940],
  ["M9", 111.080, 162.940],
  ["M9", 111.080, 170.940],
  ["M9", 103.080, 154.940],
  ["M9", 103.080, 162.940],
  ["M9", 103.080, 170.940],
  ["M9", 167.080, 154.940],
  ["M9", 167.080, 162.940],
  ["M9", 167.080, 170.940],
  ["M9", 159.080, 154.940],
  ["M9", 159.080, 162.940],
  ["M9", 159.080, 170.940],
  ["M9", 215.080, 154.940],
  ["M9", 215.080, 162.940],
  ["M9", 215.080, 170.940],
  ["M9", 207.080, 154.940],
  ["M9", 207.080, 162.940],
  ["M9", 207.080, 170.940],
  ["M9", 15.080, 204.940],
  ["M9", 15.080, 212.940],
  ["M9", 15.080, 220.940],
  ["M9", 7.080, 204.940],
  ["M9", 7.080, 212.940],
  ["M9", 7.080, 220.940],
  ["M9", 63.080, 204.940],
  ["M9", 63.080, 212.940],
  ["M9", 63.080, 220.940],
  ["M9", 55.080, 204.940],
  ["M9", 55.080, 212.940],
  ["M9", 55.080, 220.940],
  ["M9", 111.080, 204.940],
  ["M9", 111.080, 212.940],
  ["M9", 111.080, 220.940],
  ["M9", 103.080, 204.940],
  ["M9", 103.080, 212.940],
  ["M9", 103.080, 220.940],
  ["M9", 167.080, 204.940],
  ["M9", 167.080, 212.940],
  ["M9", 167.080, 220.940],
  ["M9", 159.080, 204.940],
  ["M9", 159.080, 212.940],
  ["M9", 159.080, 220.940],
  ["M9", 215.080, 204.940],
  ["M9", 215.080, 212.940],
  ["M9", 215.080, 220.940],
  ["M9", 207.080, 204.940],
  ["M9", 207.080, 212.940],
  ["M9", 207.080, 220.940],
  ["M9", 15.080, 254.940],
  ["M9", 15.080, 262.940],
  ["M9", 15.080, 270.940],
  ["M9", 7.080, 254.940],
  ["M9", 7.080, 262.940],
  ["M9", 7.080, 270.940],
  ["M9", 63.080, 254.940],
  ["M9", 63.080, 262.940],
  ["M9", 63.080, 270.940],
  ["M9", 55.080, 254.940],
  ["M9", 55.080, 262.940],
  ["M9", 55.080, 270.940],
  ["M9", 111.080, 254.940],
  ["M9", 111.080, 262.940],
  ["M9", 111.080, 270.940],
  ["M9", 103.080, 254.940],
  ["M9", 103.080, 262.940],
  ["M9", 103.080, 270.940],
  ["M9", 167.080, 254.940],
  ["M9", 167.080, 262.940],
  ["M9", 167.080, 270.940],
  ["M9", 159.080, 254.940],
  ["M9", 159.080, 262.940],
  ["M9", 159.080, 270.940],
  ["M9", 215.080, 254.940],
  ["M9", 215.080, 262.940],
  ["M9", 215.080, 270.940],
  ["M9", 207.080, 254.940],
  ["M9", 207.080, 262.940],
  ["M9", 207.080, 270.940],
  ["M9", 15.080, 304.940],
  ["M9", 15.080, 312.940],
  ["M9", 15.080, 320.940],
  ["M9", 7.080, 304.940],
  ["M9", 7.080, 312.940],
  ["M9", 7.080, 320.940],
  ["M9", 63.080, 304.940],
  ["M9", 63.080, 312.940],
  ["M9", 63.080, 320.940],
  ["M9", 55.080, 304.940],
  ["M9", 55.080, 312.940],
  ["M9", 55.080, 320.940],
  ["M9", 111.080, 304.940],
  ["M9", 111.080, 312.940],
  ["M9", 111.080, 320.940],
  ["M9", 103.080, 304.940],
  ["M9", 103.080, 312.940],
  ["M9", 103.080, 320.940],
  ["M9", 167.080, 304.940],
  ["M9", 167.080, 312.940],
  ["M9", 167.080, 320.940],
  ["M9", 159.080, 304.940],
  ["M9", 159.080, 312.940],
  ["M9", 159.080, 320.940],
  ["M9", 215.080, 304.940],
  ["M9", 215.080, 312.940],
  ["M9", 215.080, 320.940],
  ["M9", 207.080, 304.940],
  ["M9", 207.080, 312.940],
  ["M9", 207.080, 320.940],
  ["M9", 15.080, 354.940],
  ["M9", 15.080, 362.940],
  ["M9", 15.080, 370.940],
  ["M9", 7.080, 354.940],
  ["M9", 7.080, 362.940],
  ["M9", 7.080, 370.940],
  ["M9", 63.080, 354.940],
  ["M9", 63.080, 362.940],
  ["M9", 63.080, 370.940],
  ["M9", 55.080, 354.940],
  ["M9", 55.080, 362.940],
  ["M9", 55.080, 370.940],
  ["M9", 111.080, 354.940],
  ["M9", 111.080, 362.940],
  ["M9", 111.080, 370.940],
  ["M9", 103.080, 354.940],
  ["M9", 103.080, 362.940],
  ["M9", 103.080, 370.940],
  ["M9", 167.080, 354.940],
  ["M9", 167.080, 362.940],
  ["M9", 167.080, 370.940],
  ["M9", 159.080, 354.940],
  ["M9", 159.080, 362.940],
  ["M9", 159.080, 370.940],
  ["M9", 215.080, 354.940],
  ["M9", 215.080, 362.940],
  ["M9", 215.080, 370.940],
  ["M9", 207.080, 354.940],
  ["M9", 207.080, 362.940],
  ["M9", 207.080, 370.940],
  ["M9", 15.080, 404.940],
  ["M9", 15.080, 412.940],
  ["M9", 15.080, 420.940],
  ["M9", 7.080, 404.940],
  ["M9", 7.080, 412.940],
  ["M9", 7.080, 420.940],
  ["M9", 63.080, 404.940],
  ["M9", 63.080, 412.940],
  ["M9", 63.080, 420.940],
  ["M9", 55.080, 404.940],
  ["M9", 55.080, 412.940],
  ["M9", 55.080, 420.940],
  ["M9", 111.080, 404.940],
  ["M9", 111.080, 412.940],
  ["M9", 111.080, 420.940],
  ["M9", 103.080, 404.940],
  ["M9", 103.080, 412.940],
  ["M9", 103.080, 420.940],
  ["M9", 167.080, 404.940],
  ["M9", 167.080, 412.940],
  ["M9", 167.080, 420.940],
  ["M9", 159.080, 404.940],
  ["M9", 159.080, 412.940],
  ["M9", 159.080, 420.940],
  ["M9", 215.080, 404.940],
  ["M9", 215.080, 412.940],
  ["M9", 215.080, 420.940],
  ["M9", 207.080, 404.940],
  ["M9", 207.080, 412.940],
  ["M9", 207.080, 420.940],
  ["M9", 15.080, 454.940],
  ["M9", 15.080, 462.940],
  ["M9", 15.080, 470.940],
  ["M9", 7.080, 454.940],
  ["M9", 7.080, 462.940],
  ["M9", 7.080, 470.940],
  ["M9", 63.080, 454.940],
  ["M9", 63.080, 462.940],
  ["M9", 63.080, 470.940],
  ["M9", 55.080, 454.940],
  ["M9", 55.080, 462.940],
  ["M9", 55.080, 470.940],
  ["M9", 111.080, 454.940],
  ["M9", 111.080, 462.940],
  ["M9", 111.080, 470.940],
  ["M9", 103.080, 454.940],
  ["M9", 103.080, 462.940],
  ["M9", 103.080, 470.940],
  ["M9", 167.080, 454.940],
  ["M9", 167.080, 462.940],
  ["M9", 167.080, 470.940],
  ["M9", 159.080, 454.940],
  ["M9", 159.080, 462.940],
  ["M9", 159.080, 470.940],
  ["M9", 215.080, 454.940],
  ["M9", 215.080, 462.940],
  ["M9", 215.080, 470.940],
  ["M9", 207.080, 454.940],
  ["M9", 207.080, 462.940],
  ["M9", 207.080, 470.940],
  ["M9", 15.080, 504.940],
  ["M9", 15.080, 512.940],
  ["M9", 15.080, 520.940],
  ["M9", 7.080, 504.940],
  ["M9", 7.080, 512.940],
  ["M9", 7.080, 520.940],
  ["M9", 63.080, 504.940],
  ["M9", 63.080, 512.940],
  ["M9", 63.080, 520.940],
  ["M9", 55.080, 504.940],
  ["M9", 55.080, 512.940],
  ["M9", 55.080, 520.940],
  ["M9", 111.080, 504.940],
  ["M9", 111.080, 512.940],
  ["M9", 111.080, 520.940],
  ["M9", 103.080, 504.940],
  ["M9", 103.080, 512.940],
  ["M9", 103.080, 520.940],
  ["M9", 167.080, 504.940],
  ["M9", 167.080, 512.940],
  ["M9", 167.080, 520.940],
  ["M9", 159.080, 504.940],
  ["M9", 159.080, 512.940],
  ["M9", 159.080, 520.940],
  ["M9", 215.080, 504.940],
  ["M9", 215.080, 512.940],
  ["M9", 215.080, 520.940],
  ["M9", 207.080, 504.940],
  ["M9", 207.080, 512.940],
  ["M9", 207.080, 520.940],
  ["M9", 15.080, 554.940],
  ["M9", 15.080, 562.940],
  ["M9", 15.080, 570.940],
  ["M9", 7.080, 554.940],
  ["M9", 7.080, 562.940],
  ["M9", 7.080, 570.940],
  ["M9", 63.080, 554.940],
  ["M9", 63.080, 562.940],
  ["M9", 63.080, 570.940],
  ["M9", 55.080, 554.940],
  ["M9", 55.080, 562.940],
  ["M9", 55.080, 570.940],
  ["M9", 111.080, 554.940],
  ["M9", 111.080, 562.940],
  ["M9", 111.080, 570.940],
  ["M9", 103.080, 554.940],
  ["M9", 103.080, 562.940],
  ["M9", 103.080, 570.940],
  ["M9", 167.080, 554.940],
  ["M9", 167.080, 562.940],
  ["M9", 167.080, 570.940],
  ["M9", 159.080, 554.940],
  ["M9", 159.080, 562.940],
  ["M9", 159.080, 570.940],
  ["M9", 215.080, 554.940],
  ["M9", 215.080, 562.940],
  ["M9", 215.080, 570.940],
  ["M9", 207.080, 554.940],
  ["M9", 207.080, 562.940],
  ["M9", 207.080, 570.940],
  ["M9", 15.080, 604.940],
  ["M9", 15.080, 612.940],
  ["M9", 15.080, 620.940],
  ["M9", 7.080, 604.940],
  ["M9", 7.080, 612.940],
  ["M9", 7.080, 620.940],
  ["M9", 63.080, 604.940],
  ["M9", 63.080, 612.940],
  ["M9", 63.080, 620.940],
  ["M9", 55.080, 604.940],
  ["M9", 55.080, 612.940],
  ["M9", 55.080, 620.940],
  ["M9", 111.080, 604.940],
  ["M9", 111.080, 612.940],
  ["M9", 111.080, 620.940],
  ["M9", 103.080, 604.940],
  ["M9", 103.080, 612.940],
  ["M9", 103.080, 620.940],
  ["M9", 167.080, 604.940],
  ["M9", 167.080, 612.940],
  ["M9", 167.080, 620.940],
  ["M9", 159.080, 604.940],
  ["M9", 159.080, 612.940],
  ["M9", 159.080, 620.940],
  ["M9", 215.080, 604.940],
  ["M9", 215.080, 612.940],
  ["M9", 215.080, 620.940],
  ["M9", 207.080, 604.940],
  ["M9", 207.080, 612.940],
  ["M9", 207.080, 620.940],
  ["M9", 15.080, 654.940],
  ["M9", 15.080, 662.940],
  ["M9", 15.080, 670.940],
  ["M9", 7.080, 654.940],
  ["M9", 7.080, 662.940],
  ["M9", 7.080, 670.940],
  ["M9", 63.080, 654.940],
  ["M9", 63.080, 662.940],
  ["M9", 63.080, 670.940],
  ["M9", 55.080, 654.940],
  ["M9", 55.080, 662.940],
  ["M9", 55.080, 670.940],
  ["M9", 111.080, 654.940],
  ["M9", 111.080, 662.940],
  ["M9", 111.080, 670.940],
  ["M9", 103.080, 654.940],
  ["M9", 103.080, 662.940],
  ["M9", 103.080, 670.940],
  ["M9", 167.080, 654.940],
  ["M9", 167.080, 662.940],
  ["M9", 167.080, 670.940],
  ["M9", 159.080, 654.940],
  ["M9", 159.080, 662.940],
  ["M9", 159.080, 670.940],
  ["M9", 215.080, 654.940],
  ["M9", 215.080, 662.940],
  ["M9", 215.080, 670.940],
  ["M9", 207.080, 654.940],
  ["M9", 207.080, 662.940],
  ["M9", 207.080, 670.940],
  ["M9", 15.080, 704.940],
  ["M9", 15.080, 712.940],
  ["M9", 15.080, 720.940],
  ["M9", 7.080, 704.940],
  ["M9", 7.080, 712.940],
  ["M9", 7.080, 720.940],
  ["M9", 63.080, 704.940],
  ["M9", 63.080, 712.940],
  ["M9", 63.080, 720.940],
  ["M9", 55.080, 704.940],
  ["M9", 55.080, 712.940],
  ["M9", 55.080, 720.940],
  ["M9", 111.080, 704.940],
  ["M9", 111.080, 712.940],
  ["M9", 111.080, 720.940],
  ["M9", 103.080, 704.940],
  ["M9", 103.080, 712.940],
  ["M9", 103.080, 720.940],
  ["M9", 167.080, 704.940],
  ["M9", 167.080, 712.940],
  ["M9", 167.080, 720.940],
  ["M9", 159.080, 704.940],
  ["M9", 159.080, 712.940],
  ["M9", 159.080, 720.940],
  ["M9", 215.080, 704.940],
  ["M9", 215.080, 712.940],
  ["M9", 215.080, 720.940],
  ["M9", 207.080, 704.940],
  ["M9", 207.080, 712.940],
  ["M9", 207.080, 720.940],
  ["M9", 15.080, 754.940],
  ["M9", 15.080, 762.940],
  ["M9", 15.080, 770.940],
  ["M9", 7.080, 754.940],
  ["M9", 7.080, 762.940],
  ["M9", 7.080, 770.940],
  ["M9", 63.080, 754.940],
  ["M9", 63.080, 762.940],
  ["M9", 63.080, 770.940],
  ["M9", 55.080, 754.940],
  ["M9", 55.080, 762.940],
  ["M9", 55.080, 770.940],
  ["M9", 111.080, 754.940],
  ["M9", 111.080, 762.940],
  ["M9", 111.080, 770.940],
  ["M9", 103.080, 754.940],
  ["M9", 103.080, 762.940],
  ["M9", 103.080, 770.940],
  ["M9", 167.080, 754.940],
  ["M9", 167.080, 762.940],
  ["M9", 167.080, 770.940],
  ["M9", 159.080, 754.940],
  ["M9", 159.080, 762.940],
  ["M9", 159.080, 770.940],
  ["M9", 215.080, 754.940],
  ["M9", 215.080, 762.940],
  ["M9", 215.080, 770.940],
  ["M9", 207.080, 754.940],
  ["M9", 207.080, 762.940],
  ["M9", 207.080, 770.940],
  ["M9", 15.080, 804.940],
  ["M9", 15.080, 812.940],
  ["M9", 15.080, 820.940],
  ["M9", 7.080, 804.940],
  ["M9", 7.080, 812.940],
  ["M9", 7.080, 820.940],
  ["M9", 63.080, 804.940],
  ["M9", 63.080, 812.940],
  ["M9", 63.080, 820.940],
  ["M9", 55.080, 804.940],
  ["M9", 55.080, 812.940],
  ["M9", 55.080, 820.940],
  ["M9", 111.080, 804.940],
  ["M9", 111.080, 812.940],
  ["M9", 111.080, 820.940],
  ["M9", 103.080, 804.940],
  ["M9", 103.080, 812.940],
  ["M9", 103.080, 820.940],
  ["M9", 167.080, 804.940],
  ["M9", 167.080, 812.940],
  ["M9", 167.080, 820.940],
  ["M9", 159.080, 804.940],
  ["M9", 159.080, 812.940],
  ["M9", 159.080, 820.940],
  ["M9", 215.080, 804.940],
  ["M9", 215.080, 812.940],
  ["M9", 215.080, 820.940],
  ["M9", 207.080, 804.940],
  ["M9", 207.080, 812.940],
  ["M9", 207.080, 820.940],
  ["M9", 15.080, 854.940],
  ["M9", 15.080, 862.940],
  ["M9", 15.080, 870.940],
  ["M9", 7.080, 854.940],
  ["M9", 7.080, 862.940],
  ["M9", 7.080, 870.940],
  ["M9", 63.080, 854.940],
  ["M9", 63.080, 862.940],
  ["M9", 63.080, 870.940],
  ["M9", 55.080, 854.940],
  ["M9", 55.080, 862.940],
  ["M9", 55.080, 870.940],
  ["M9", 111.080, 854.940],
  ["M9", 111.080, 862.940],
  ["M9", 111.080, 870.940],
  ["M9", 103.080, 854.940],
  ["M9", 103.080, 862.940],
  ["M9", 103.080, 870.940],
  ["M9", 167.080, 854.940],
  ["M9", 167.080, 862.940],
  ["M9", 167.080, 870.940],
  ["M9", 159.080, 854.940],
  ["M9", 159.080, 862.940],
  ["M9", 159.080, 870.940],
  ["M9", 215.080, 854.940],
  ["M9", 215.080, 862.940],
  ["M9", 215.080, 870.940],
  ["M9", 207.080, 854.940],
  ["M9", 207.080, 862.940],
  ["M9", 207.080, 870.940]
]
sources.VSS = [
  ["M9", 35.080, 29.940],
  ["M9", 35.080, 37.940],
  ["M9", 35.080, 45.940],
  ["M9", 27.080, 29.940],
  ["M9", 27.080, 37.940],
  ["M9", 27.080, 45.940],
  ["M9", 91.080, 29.940],
  ["M9", 91.080, 37.940],
  ["M9", 91.080, 45.940],
  ["M9", 83.080, 29.940],
  ["M9", 83.080, 37.940],
  ["M9", 83.080, 45.940],
  ["M9", 139.080, 29.940],
  ["M9", 139.080, 37.940],
  ["M9", 139.080, 45.940],
  ["M9", 131.080, 29.940],
  ["M9", 131.080, 37.940],
  ["M9", 131.080, 45.940],
  ["M9", 187.080, 29.940],
  ["M9", 187.080, 37.940],
  ["M9", 187.080, 45.940],
  ["M9", 179.080, 29.940],
  ["M9", 179.080, 37.940],
  ["M9", 179.080, 45.940],
  ["M9", 35.080, 79.940],
  ["M9", 35.080, 87.940],
  ["M9", 35.080, 95.940],
  ["M9", 27.080, 79.940],
  ["M9", 27.080, 87.940],
  ["M9", 27.080, 95.940],
  ["M9", 91.080, 79.940],
  ["M9", 91.080, 87.940],
  ["M9", 91.080, 95.940],
  ["M9", 83.080, 79.940],
  ["M9", 83.080, 87.940],
  ["M9", 83.080, 95.940],
  ["M9", 139.080, 79.940],
  ["M9", 139.080, 87.940],
  ["M9", 139.080, 95.940],
  ["M9", 131.080, 79.940],
  ["M9", 131.080, 87.940],
  ["M9", 131.080, 95.940],
  ["M9", 187.080, 79.940],
  ["M9", 187.080, 87.940],
  ["M9", 187.080, 95.940],
  ["M9", 179.080, 79.940],
  ["M9", 179.080, 87.940],
  ["M9", 179.080, 95.940],
  ["M9", 35.080, 129.940],
  ["M9", 35.080, 137.940],
  ["M9", 35.080, 145.940],
  ["M9", 27.080, 129.940],
  ["M9", 27.080, 137.940],
  ["M9", 27.080, 145.940],
  ["M9", 91.080, 129.940],
  ["M9", 91.080, 137.940],
  ["M9", 91.080, 145.940],
  ["M9", 83.080, 129.940],
  ["M9", 83.080, 137.940],
  ["M9", 83.080, 145.940],
  ["M9", 139.080, 129.940],
  ["M9", 139.080, 137.940],
  ["M9", 139.080, 145.940],
  ["M9", 131.080, 129.940],
  ["M9", 131.080, 137.940],
  ["M9", 131.080, 145.940],
  ["M9", 187.080, 129.940],
  ["M9", 187.080, 137.940],
  ["M9", 187.080, 145.940],
  ["M9", 179.080, 129.940],
  ["M9", 179.080, 137.940],
  ["M9", 179.080, 145.940],
  ["M9", 35.080, 179.940],
  ["M9", 35.080, 187.940],
  ["M9", 35.080, 195.940],
  ["M9", 27.080, 179.940],
  ["M9", 27.080, 187.940],
  ["M9", 27.080, 195.940],
  ["M9", 91.080, 179.940],
  ["M9", 91.080, 187.940],
  ["M9", 91.080, 195.940],
  ["M9", 83.080, 179.940],
  ["M9", 83.080, 187.940],
  ["M9", 83.080, 195.940],
  ["M9", 139.080, 179.940],
  ["M9", 139.080, 187.940],
  ["M9", 139.080, 195.940],
  ["M9", 131.080, 179.940],
  ["M9", 131.080, 187.940],
  ["M9", 131.080, 195.940],
  ["M9", 187.080, 179.940],
  ["M9", 187.080, 187.940],
  ["M9", 187.080, 195.940],
  ["M9", 179.080, 179.940],
  ["M9", 179.080, 187.940],
  ["M9", 179.080, 195.940],
  ["M9", 35.080, 229.940],
  ["M9", 35.080, 237.940],
  ["M9", 35.080, 245.940],
  ["M9", 27.080, 229.940],
  ["M9", 27.080, 237.940],
  ["M9", 27.080, 245.940],
  ["M9", 91.080, 229.940],
  ["M9", 91.080, 237.940],
  ["M9", 91.080, 245.940],
  ["M9", 83.080, 229.940],
  ["M9", 83.080, 237.940],
  ["M9", 83.080, 245.940],
  ["M9", 139.080, 229.940],
  ["M9", 139.080, 237.940],
  ["M9", 139.080, 245.940],
  ["M9", 131.080, 229.940],
  ["M9", 131.080, 237.940],
  ["M9", 131.080, 245.940],
  ["M9", 187.080, 229.940],
  ["M9", 187.080, 237.940],
  ["M9", 187.080, 245.940],
  ["M9", 179.080, 229.940],
  ["M9", 179.080, 237.940],
  ["M9", 179.080, 245.940],
  ["M9", 35.080, 279.940],
  ["M9", 35.080, 287.940],
  ["M9", 35.080, 295.940],
  ["M9", 27.080, 279.940],
  ["M9", 27.080, 287.940],
  ["M9", 27.080, 295.940],
  ["M9", 91.080, 279.940],
  ["M9", 91.080, 287.940],
  ["M9", 91.080, 295.940],
  ["M9", 83.080, 279.940],
  ["M9", 83.080, 287.940],
  ["M9", 83.080, 295.940],
  ["M9", 139.080, 279.940],
  ["M9", 139.080, 287.940],
  ["M9", 139.080, 295.940],
  ["M9", 131.080, 279.940],
  ["M9", 131.080, 287.940],
  ["M9", 131.080, 295.940],
  ["M9", 187.080, 279.940],
  ["M9", 187.080, 287.940],
  ["M9", 187.080, 295.940],
  ["M9", 179.080, 279.940],
  ["M9", 179.080, 287.940],
  ["M9", 179.080, 295.940],
  ["M9", 35.080, 329.940],
  ["M9", 35.080, 337.940],
  ["M9", 35.080, 345.940],
  ["M9", 27.080, 329.940],
  ["M9", 27.080, 337.940],
  ["M9", 27.080, 345.940],
  ["M9", 91.080, 329.940],
  ["M9", 91.080, 337.940],
  ["M9", 91.080, 345.940],
  ["M9", 83.080, 329.940],
  ["M9", 83.080, 337.940],
  ["M9", 83.080, 345.940],
  ["M9", 139.080, 329.940],
  ["M9", 139.080, 337.940],
  ["M9", 139.080, 345.940],
  ["M9", 131.080, 329.940],
  ["M9", 131.080, 337.940],
  ["M9", 131.080, 345.940],
  ["M9", 187.080, 329.940],
  ["M9", 187.080, 337.940],
  ["M9", 187.080, 345.940],
  ["M9", 179.080, 329.940],
  ["M9", 179.080, 337.940],
  ["M9", 179.080, 345.940],
  ["M9", 35.080, 379.940],
  ["M9", 35.080, 387.940],
  ["M9", 35.080, 395.940],
  ["M9", 27.080, 379.940],
  ["M9", 27.080, 387.940],
  ["M9", 27.080, 395.940],
  ["M9", 91.080, 379.940],
  ["M9", 91.080, 387.940],
  ["M9", 91.080, 395.940],
  ["M9", 83.080, 379.940],
  ["M9", 83.080, 387.940],
  ["M9", 83.080, 395.940],
  ["M9", 139.080, 379.940],
  ["M9", 139.080, 387.940],
  ["M9", 139.080, 395.940],
  ["M9", 131.080, 379.940],
  ["M9", 131.080, 387.940],
  ["M9", 131.080, 395.940],
  ["M9", 187.080, 379.940],
  ["M9", 187.080, 387.940],
  ["M9", 187.080, 395.940],
  ["M9", 179.080, 379.940],
  ["M9", 179.080, 387.940],
  ["M9", 179.080, 395.940],
  ["M9", 35.080, 429.940],
  ["M9", 35.080, 437.940],
  ["M9", 35.080, 445.940],
  ["M9", 27.080, 429.940],
  ["M9", 27.080, 437.940],
  ["M9", 27.080, 445.940],
  ["M9", 91.080, 429.940],
  ["M9", 91.080, 437.940],
  ["M9", 91.080, 445.940],
  ["M9", 83.080, 429.940],
  ["M9", 83.080, 437.940],
  ["M9", 83.080, 445.940],
  ["M9", 139.080, 429.940],
  ["M9", 139.080, 437.940],
  ["M9", 139.080, 445.940],
  ["M9", 131.080, 429.940],
  ["M9", 131.080, 437.940],
  ["M9", 131.080, 445.940],
  ["M9", 187.080, 429.940],
  ["M9", 187.080, 437.940],
  ["M9", 187.080, 445.940],
  ["M9", 179.080, 429.940],
  ["M9", 179.080, 437.940],
  ["M9", 179.080, 445.940],
  ["M9", 35.080, 479.940],
  ["M9", 35.080, 487.940],
  ["M9", 35.080, 495.940],
  ["M9", 27.080, 479.940],
  ["M9", 27.080, 487.940],
  ["M9", 27.080, 495.940],
  ["M9", 91.080, 479.940],
  ["M9", 91.080, 487.940],
  ["M9", 91.080, 495.940],
  ["M9", 83.080, 479.940],
  ["M9", 83.080, 487.940],
  ["M9", 83.080, 495.940],
  ["M9", 139.080, 479.940],
  ["M9", 139.080, 487.940],
  ["M9", 139.080, 495.940],
  ["M9", 131.080, 479.940],
  ["M9", 131.080, 487.940],
  ["M9", 131.080, 495.940],
  ["M9", 187.080, 479.940],
  ["M9", 187.080, 487.940],
  ["M9", 187.080, 495.940],
  ["M9", 179.080, 479.940],
  ["M9", 179.080, 487.940],
  ["M9", 179.080, 495.940],
  ["M9", 35.080, 529.940],
  ["M9", 35.080, 537.940],
  ["M9", 35.080, 545.940],
  ["M9", 27.080, 529.940],
  ["M9", 27.080, 537.940],
  ["M9", 27.080, 545.940],
  ["M9", 91.080, 529.940],
  ["M9", 91.080, 537.940],
  ["M9", 91.080, 545.940],
  ["M9", 83.080, 529.940],
  ["M9", 83.080, 537.940],
  ["M9", 83.080, 545.940],
  ["M9", 139.080, 529.940],
  ["M9", 139.080, 537.940],
  ["M9", 139.080, 545.940],
  ["M9", 131.080, 529.940],
  ["M9", 131.080, 537.940],
  ["M9", 131.080, 545.940],
  ["M9", 187.080, 529.940],
  ["M9", 187.080, 537.940],
  ["M9", 187.080, 545.940],
  ["M9", 179.080, 529.940],
  ["M9", 179.080, 537.940],
  ["M9", 179.080, 545.940],
  ["M9", 35.080, 579.940],
  ["M9", 35.080, 587.940],
  ["M9", 35.080, 595.940],
  ["M9", 27.080, 579.940],
  ["M9", 27.080, 587.940],
  ["M9", 27.080, 595.940],
  ["M9", 91.080, 579.940],
  ["M9", 91.080, 587.940],
  ["M9", 91.080, 595.940],
  ["M9", 83.080, 579.940],
  ["M9", 83.080, 587.940],
  ["M9", 83.080, 595.940],
  ["M9", 139.080, 579.940],
  ["M9", 139.080, 587.940],
  ["M9", 139.080, 595.940],
  ["M9", 131.080, 579.940],
  ["M9", 131.080, 587.940],
  ["M9", 131.080, 595.940],
  ["M9", 187.080, 579.940],
  ["M9", 187.080, 587.940],
  ["M9", 187.080, 595.940],
  ["M9", 179.080, 579.940],
  ["M9", 179.080, 587.940],
  ["M9", 179.080, 595.940],
  ["M9", 35.080, 629.940],
  ["M9", 35.080, 637.940],
  ["M9", 35.080, 645.940],
  ["M9", 27.080, 629.940],
  ["M9", 27.080, 637.940],
  ["M9", 27.080, 645.940],
  ["M9", 91.080, 629.940],
  ["M9", 91.080, 637.940],
  ["M9", 91.080, 645.940],
  ["M9", 83.080, 629.940],
  ["M9", 83.080, 637.940],
  ["M9", 83.080, 645.940],
  ["M9", 139.080, 629.940],
  ["M9", 139.080, 637.940],
  ["M9", 139.080, 645.940],
  ["M9", 131.080, 629.940],
  ["M9", 131.080, 637.940],
  ["M9", 131.080, 645.940],
  ["M9", 187.080, 629.940],
  ["M9", 187.080, 637.940],
  ["M9", 187.080, 645.940],
  ["M9", 179.080, 629.940],
  ["M9", 179.080, 637.940],
  ["M9", 179.080, 645.940],
  ["M9", 35.080, 679.940],
  ["M9", 35.080, 687.940],
  ["M9", 35.080, 695.940],
  ["M9", 27.080, 679.940],
  ["M9", 27.080, 687.940],
  ["M9", 27.080, 695.940],
  ["M9", 91.080, 679.940],
  ["M9", 91.080, 687.940],
  ["M9", 91.080, 695.940],
  ["M9", 83.080, 679.940],
  ["M9", 83.080, 687.940],
  ["M9", 83.080, 695.940],
  ["M9", 139.080, 679.940],
  ["M9", 139.080, 687.940],
  ["M9", 139.080, 695.940],
  ["M9", 131.080, 679.940],
  ["M9", 131.080, 687.940],
  ["M9", 131.080, 695.940],
  ["M9", 187.080, 679.940],
  ["M9", 187.080, 687.940],
  ["M9", 187.080, 695.940],
  ["M9", 179.080, 679.940],
  ["M9", 179.080, 687.940],
  ["M9", 179.080, 695.940],
  ["M9", 35.080, 729.940],
  ["M9", 35.080, 737.940],
  ["M9", 35.080, 745.940],
  ["M9", 27.080, 729.940],
  ["M9", 27.080, 737.940],
  ["M9", 27.080, 745.940],
  ["M9", 91.080, 729.940],
  ["M9", 91.080, 737.940],
  ["M9", 91.080, 745.940],
  ["M9", 83.080, 729.940],
  ["M9", 83.080, 737.940],
  ["M9", 83.080, 745.940],
  ["M9", 139.080, 729.940],
  ["M9", 139.080, 737.940],
  ["M9", 139.080, 745.940],
  ["M9", 131.080, 729.940],
  ["M9", 131.080, 737.940],
  ["M9", 131.080, 745.940],
  ["M9", 187.080, 729.940],
  ["M9", 187.080, 737.940],
  ["M9", 187.080, 745.940],
  ["M9", 179.080, 729.940],
  ["M9", 179.080, 737.940],
  ["M9", 179.080, 745.940],
  ["M9", 35.080, 779.940],
  ["M9", 35.080, 787.940],
  ["M9", 35.080, 795.940],
  ["M9", 27.080, 779.940],
  ["M9", 27.080, 787.940],
  ["M9", 27.080, 795.940],
  ["M9", 91.080, 779.940],
  ["M9", 91.080, 787.940],
  ["M9", 91.080, 795.940],
  ["M9", 83.080, 779.940],
  ["M9", 83.080, 787.940],
  ["M9", 83.080, 795.940],
  ["M9", 139.080, 779.940],
  ["M9", 139.080, 787.940],
  ["M9", 139.080, 795.940],
  ["M9", 131.080, 779.940],
  ["M9", 131.080, 787.940],
  ["M9", 131.080, 795.940],
  ["M9", 187.080, 779.940],
  ["M9", 187.080, 787.940],
  ["M9", 187.080, 795.940],
  ["M9", 179.080, 779.940],
  ["M9", 179.080, 787.940],
  ["M9", 179.080, 795.940],
  ["M9", 35.080, 829.940],
  ["M9", 35.080, 837.940],
  ["M9", 35.080, 845.940],
  ["M9", 27.080, 829.940],
  ["M9", 27.080, 837.940],
  ["M9", 27.080, 845.940],
  ["M9", 91.080, 829.940],
  ["M9", 91.080, 837.940],
  ["M9", 91.080, 845.940],
  ["M9", 83.080, 829.940],
  ["M9", 83.080, 837.940],
  ["M9", 83.080, 845.940],
  ["M9", 139.080, 829.940],
  ["M9", 139.080, 837.940],
  ["M9", 139.080, 845.940],
  ["M9", 131.080, 829.940],
  ["M9", 131.080, 837.940],
  ["M9", 131.080, 845.940],
  ["M9", 187.080, 829.940],
  ["M9", 187.080, 837.940],
  ["M9", 187.080, 845.940],
  ["M9", 179.080, 829.940],
  ["M9", 179.080, 837.940],
  ["M9", 179.080, 845.940]
]
