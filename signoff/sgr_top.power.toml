# Bump feed points of the top for the sign-off's IR check, generated from the
# top's floorplan by flow/sgr_top/bumps.tcl (make signoff/sgr_top.power.toml).
[power]
sources.VDD = [
    ["M9", 22.880, 15.515],
    ["M9", 28.080, 15.515],
    ["M9", 33.280, 15.515],
    ["M8", 22.245, 17.680],
    ["M8", 22.245, 22.880],
    ["M8", 22.245, 28.080],
    ["M9", 22.880, 22.515],
    ["M9", 28.080, 22.515],
    ["M9", 33.280, 22.515],
    ["M8", 29.245, 17.680],
    ["M8", 29.245, 22.880],
    ["M8", 29.245, 28.080],
    ["M9", 22.880, 29.515],
    ["M9", 28.080, 29.515],
    ["M9", 33.280, 29.515],
    ["M8", 36.245, 17.680],
    ["M8", 36.245, 22.880],
    ["M8", 36.245, 28.080],
    ["M9", 22.880, 115.515],
    ["M9", 28.080, 115.515],
    ["M9", 33.280, 115.515],
    ["M8", 22.245, 116.480],
    ["M8", 22.245, 121.680],
    ["M8", 22.245, 126.880],
    ["M9", 22.880, 122.515],
    ["M9", 28.080, 122.515],
    ["M9", 33.280, 122.515],
    ["M8", 29.245, 116.480],
    ["M8", 29.245, 121.680],
    ["M8", 29.245, 126.880],
    ["M9", 22.880, 129.515],
    ["M9", 28.080, 129.515],
    ["M9", 33.280, 129.515],
    ["M8", 36.245, 116.480],
    ["M8", 36.245, 121.680],
    ["M8", 36.245, 126.880],
    ["M9", 22.880, 215.515],
    ["M9", 28.080, 215.515],
    ["M9", 33.280, 215.515],
    ["M8", 22.245, 220.480],
    ["M8", 22.245, 225.680],
    ["M9", 22.880, 222.515],
    ["M9", 28.080, 222.515],
    ["M9", 33.280, 222.515],
    ["M8", 29.245, 220.480],
    ["M8", 29.245, 225.680],
    ["M9", 22.880, 229.515],
    ["M9", 28.080, 229.515],
    ["M9", 33.280, 229.515],
    ["M8", 36.245, 220.480],
    ["M8", 36.245, 225.680],
    ["M9", 22.880, 315.515],
    ["M9", 28.080, 315.515],
    ["M9", 33.280, 315.515],
    ["M8", 22.245, 319.280],
    ["M8", 22.245, 324.480],
    ["M8", 22.245, 329.680],
    ["M9", 22.880, 322.515],
    ["M9", 28.080, 322.515],
    ["M9", 33.280, 322.515],
    ["M8", 29.245, 319.280],
    ["M8", 29.245, 324.480],
    ["M8", 29.245, 329.680],
    ["M9", 22.880, 329.515],
    ["M9", 28.080, 329.515],
    ["M9", 33.280, 329.515],
    ["M8", 36.245, 319.280],
    ["M8", 36.245, 324.480],
    ["M8", 36.245, 329.680],
    ["M9", 22.880, 415.515],
    ["M9", 28.080, 415.515],
    ["M9", 33.280, 415.515],
    ["M8", 22.245, 418.080],
    ["M8", 22.245, 423.280],
    ["M8", 22.245, 428.480],
    ["M9", 22.880, 422.515],
    ["M9", 28.080, 422.515],
    ["M9", 33.280, 422.515],
    ["M8", 29.245, 418.080],
    ["M8", 29.245, 423.280],
    ["M8", 29.245, 428.480],
    ["M9", 22.880, 429.515],
    ["M9", 28.080, 429.515],
    ["M9", 33.280, 429.515],
    ["M8", 36.245, 418.080],
    ["M8", 36.245, 423.280],
    ["M8", 36.245, 428.480],
    ["M9", 22.880, 515.515],
    ["M9", 28.080, 515.515],
    ["M9", 33.280, 515.515],
    ["M8", 22.245, 516.880],
    ["M8", 22.245, 522.080],
    ["M8", 22.245, 527.280],
    ["M9", 22.880, 522.515],
    ["M9", 28.080, 522.515],
    ["M9", 33.280, 522.515],
    ["M8", 29.245, 516.880],
    ["M8", 29.245, 522.080],
    ["M8", 29.245, 527.280],
    ["M9", 22.880, 529.515],
    ["M9", 28.080, 529.515],
    ["M9", 33.280, 529.515],
    ["M8", 36.245, 516.880],
    ["M8", 36.245, 522.080],
    ["M8", 36.245, 527.280],
    ["M9", 22.880, 615.515],
    ["M9", 28.080, 615.515],
    ["M9", 33.280, 615.515],
    ["M8", 22.245, 615.680],
    ["M8", 22.245, 620.880],
    ["M8", 22.245, 626.080],
    ["M9", 22.880, 622.515],
    ["M9", 28.080, 622.515],
    ["M9", 33.280, 622.515],
    ["M8", 29.245, 615.680],
    ["M8", 29.245, 620.880],
    ["M8", 29.245, 626.080],
    ["M9", 22.880, 629.515],
    ["M9", 28.080, 629.515],
    ["M9", 33.280, 629.515],
    ["M8", 36.245, 615.680],
    ["M8", 36.245, 620.880],
    ["M8", 36.245, 626.080],
    ["M9", 74.880, 65.515],
    ["M9", 80.080, 65.515],
    ["M9", 85.280, 65.515],
    ["M8", 72.245, 69.680],
    ["M8", 72.245, 74.880],
    ["M9", 74.880, 72.515],
    ["M9", 80.080, 72.515],
    ["M9", 85.280, 72.515],
    ["M8", 79.245, 69.680],
    ["M8", 79.245, 74.880],
    ["M9", 74.880, 79.515],
    ["M9", 80.080, 79.515],
    ["M9", 85.280, 79.515],
    ["M8", 86.245, 69.680],
    ["M8", 86.245, 74.880],
    ["M9", 74.880, 165.515],
    ["M9", 80.080, 165.515],
    ["M9", 85.280, 165.515],
    ["M8", 72.245, 168.480],
    ["M8", 72.245, 173.680],
    ["M8", 72.245, 178.880],
    ["M9", 74.880, 172.515],
    ["M9", 80.080, 172.515],
    ["M9", 85.280, 172.515],
    ["M8", 79.245, 168.480],
    ["M8", 79.245, 173.680],
    ["M8", 79.245, 178.880],
    ["M9", 74.880, 179.515],
    ["M9", 80.080, 179.515],
    ["M9", 85.280, 179.515],
    ["M8", 86.245, 168.480],
    ["M8", 86.245, 173.680],
    ["M8", 86.245, 178.880],
    ["M9", 74.880, 265.515],
    ["M9", 80.080, 265.515],
    ["M9", 85.280, 265.515],
    ["M8", 72.245, 267.280],
    ["M8", 72.245, 272.480],
    ["M8", 72.245, 277.680],
    ["M9", 74.880, 272.515],
    ["M9", 80.080, 272.515],
    ["M9", 85.280, 272.515],
    ["M8", 79.245, 267.280],
    ["M8", 79.245, 272.480],
    ["M8", 79.245, 277.680],
    ["M9", 74.880, 279.515],
    ["M9", 80.080, 279.515],
    ["M9", 85.280, 279.515],
    ["M8", 86.245, 267.280],
    ["M8", 86.245, 272.480],
    ["M8", 86.245, 277.680],
    ["M9", 74.880, 365.515],
    ["M9", 80.080, 365.515],
    ["M9", 85.280, 365.515],
    ["M8", 72.245, 366.080],
    ["M8", 72.245, 371.280],
    ["M8", 72.245, 376.480],
    ["M9", 74.880, 372.515],
    ["M9", 80.080, 372.515],
    ["M9", 85.280, 372.515],
    ["M8", 79.245, 366.080],
    ["M8", 79.245, 371.280],
    ["M8", 79.245, 376.480],
    ["M9", 74.880, 379.515],
    ["M9", 80.080, 379.515],
    ["M9", 85.280, 379.515],
    ["M8", 86.245, 366.080],
    ["M8", 86.245, 371.280],
    ["M8", 86.245, 376.480],
    ["M9", 74.880, 465.515],
    ["M9", 80.080, 465.515],
    ["M9", 85.280, 465.515],
    ["M8", 72.245, 470.080],
    ["M8", 72.245, 475.280],
    ["M9", 74.880, 472.515],
    ["M9", 80.080, 472.515],
    ["M9", 85.280, 472.515],
    ["M8", 79.245, 470.080],
    ["M8", 79.245, 475.280],
    ["M9", 74.880, 479.515],
    ["M9", 80.080, 479.515],
    ["M9", 85.280, 479.515],
    ["M8", 86.245, 470.080],
    ["M8", 86.245, 475.280],
    ["M9", 74.880, 565.515],
    ["M9", 80.080, 565.515],
    ["M9", 85.280, 565.515],
    ["M8", 72.245, 568.880],
    ["M8", 72.245, 574.080],
    ["M8", 72.245, 579.280],
    ["M9", 74.880, 572.515],
    ["M9", 80.080, 572.515],
    ["M9", 85.280, 572.515],
    ["M8", 79.245, 568.880],
    ["M8", 79.245, 574.080],
    ["M8", 79.245, 579.280],
    ["M9", 74.880, 579.515],
    ["M9", 80.080, 579.515],
    ["M9", 85.280, 579.515],
    ["M8", 86.245, 568.880],
    ["M8", 86.245, 574.080],
    ["M8", 86.245, 579.280],
    ["M9", 126.880, 15.515],
    ["M9", 132.080, 15.515],
    ["M8", 122.245, 17.680],
    ["M8", 122.245, 22.880],
    ["M8", 122.245, 28.080],
    ["M9", 126.880, 22.515],
    ["M9", 132.080, 22.515],
    ["M8", 129.245, 17.680],
    ["M8", 129.245, 22.880],
    ["M8", 129.245, 28.080],
    ["M9", 126.880, 29.515],
    ["M9", 132.080, 29.515],
    ["M8", 136.245, 17.680],
    ["M8", 136.245, 22.880],
    ["M8", 136.245, 28.080],
    ["M9", 126.880, 115.515],
    ["M9", 132.080, 115.515],
    ["M8", 122.245, 116.480],
    ["M8", 122.245, 121.680],
    ["M8", 122.245, 126.880],
    ["M9", 126.880, 122.515],
    ["M9", 132.080, 122.515],
    ["M8", 129.245, 116.480],
    ["M8", 129.245, 121.680],
    ["M8", 129.245, 126.880],
    ["M9", 126.880, 129.515],
    ["M9", 132.080, 129.515],
    ["M8", 136.245, 116.480],
    ["M8", 136.245, 121.680],
    ["M8", 136.245, 126.880],
    ["M9", 126.880, 215.515],
    ["M9", 132.080, 215.515],
    ["M8", 122.245, 220.480],
    ["M8", 122.245, 225.680],
    ["M9", 126.880, 222.515],
    ["M9", 132.080, 222.515],
    ["M8", 129.245, 220.480],
    ["M8", 129.245, 225.680],
    ["M9", 126.880, 229.515],
    ["M9", 132.080, 229.515],
    ["M8", 136.245, 220.480],
    ["M8", 136.245, 225.680],
    ["M9", 126.880, 315.515],
    ["M9", 132.080, 315.515],
    ["M8", 122.245, 319.280],
    ["M8", 122.245, 324.480],
    ["M8", 122.245, 329.680],
    ["M9", 126.880, 322.515],
    ["M9", 132.080, 322.515],
    ["M8", 129.245, 319.280],
    ["M8", 129.245, 324.480],
    ["M8", 129.245, 329.680],
    ["M9", 126.880, 329.515],
    ["M9", 132.080, 329.515],
    ["M8", 136.245, 319.280],
    ["M8", 136.245, 324.480],
    ["M8", 136.245, 329.680],
    ["M9", 126.880, 415.515],
    ["M9", 132.080, 415.515],
    ["M8", 122.245, 418.080],
    ["M8", 122.245, 423.280],
    ["M8", 122.245, 428.480],
    ["M9", 126.880, 422.515],
    ["M9", 132.080, 422.515],
    ["M8", 129.245, 418.080],
    ["M8", 129.245, 423.280],
    ["M8", 129.245, 428.480],
    ["M9", 126.880, 429.515],
    ["M9", 132.080, 429.515],
    ["M8", 136.245, 418.080],
    ["M8", 136.245, 423.280],
    ["M8", 136.245, 428.480],
    ["M9", 126.880, 515.515],
    ["M9", 132.080, 515.515],
    ["M8", 122.245, 516.880],
    ["M8", 122.245, 522.080],
    ["M8", 122.245, 527.280],
    ["M9", 126.880, 522.515],
    ["M9", 132.080, 522.515],
    ["M8", 129.245, 516.880],
    ["M8", 129.245, 522.080],
    ["M8", 129.245, 527.280],
    ["M9", 126.880, 529.515],
    ["M9", 132.080, 529.515],
    ["M8", 136.245, 516.880],
    ["M8", 136.245, 522.080],
    ["M8", 136.245, 527.280],
    ["M9", 126.880, 615.515],
    ["M9", 132.080, 615.515],
    ["M8", 122.245, 615.680],
    ["M8", 122.245, 620.880],
    ["M8", 122.245, 626.080],
    ["M9", 126.880, 622.515],
    ["M9", 132.080, 622.515],
    ["M8", 129.245, 615.680],
    ["M8", 129.245, 620.880],
    ["M8", 129.245, 626.080],
    ["M9", 126.880, 629.515],
    ["M9", 132.080, 629.515],
    ["M8", 136.245, 615.680],
    ["M8", 136.245, 620.880],
    ["M8", 136.245, 626.080]
]
sources.VSS = [
    ["M9", 25.480, 65.515],
    ["M9", 30.680, 65.515],
    ["M9", 35.880, 65.515],
    ["M8", 22.245, 67.080],
    ["M8", 22.245, 72.280],
    ["M8", 22.245, 77.480],
    ["M9", 25.480, 72.515],
    ["M9", 30.680, 72.515],
    ["M9", 35.880, 72.515],
    ["M8", 29.245, 67.080],
    ["M8", 29.245, 72.280],
    ["M8", 29.245, 77.480],
    ["M9", 25.480, 79.515],
    ["M9", 30.680, 79.515],
    ["M9", 35.880, 79.515],
    ["M8", 36.245, 67.080],
    ["M8", 36.245, 72.280],
    ["M8", 36.245, 77.480],
    ["M9", 25.480, 165.515],
    ["M9", 30.680, 165.515],
    ["M9", 35.880, 165.515],
    ["M8", 22.245, 165.880],
    ["M8", 22.245, 171.080],
    ["M8", 22.245, 176.280],
    ["M9", 25.480, 172.515],
    ["M9", 30.680, 172.515],
    ["M9", 35.880, 172.515],
    ["M8", 29.245, 165.880],
    ["M8", 29.245, 171.080],
    ["M8", 29.245, 176.280],
    ["M9", 25.480, 179.515],
    ["M9", 30.680, 179.515],
    ["M9", 35.880, 179.515],
    ["M8", 36.245, 165.880],
    ["M8", 36.245, 171.080],
    ["M8", 36.245, 176.280],
    ["M9", 25.480, 265.515],
    ["M9", 30.680, 265.515],
    ["M9", 35.880, 265.515],
    ["M8", 22.245, 269.880],
    ["M8", 22.245, 275.080],
    ["M9", 25.480, 272.515],
    ["M9", 30.680, 272.515],
    ["M9", 35.880, 272.515],
    ["M8", 29.245, 269.880],
    ["M8", 29.245, 275.080],
    ["M9", 25.480, 279.515],
    ["M9", 30.680, 279.515],
    ["M9", 35.880, 279.515],
    ["M8", 36.245, 269.880],
    ["M8", 36.245, 275.080],
    ["M9", 25.480, 365.515],
    ["M9", 30.680, 365.515],
    ["M9", 35.880, 365.515],
    ["M8", 22.245, 368.680],
    ["M8", 22.245, 373.880],
    ["M8", 22.245, 379.080],
    ["M9", 25.480, 372.515],
    ["M9", 30.680, 372.515],
    ["M9", 35.880, 372.515],
    ["M8", 29.245, 368.680],
    ["M8", 29.245, 373.880],
    ["M8", 29.245, 379.080],
    ["M9", 25.480, 379.515],
    ["M9", 30.680, 379.515],
    ["M9", 35.880, 379.515],
    ["M8", 36.245, 368.680],
    ["M8", 36.245, 373.880],
    ["M8", 36.245, 379.080],
    ["M9", 25.480, 465.515],
    ["M9", 30.680, 465.515],
    ["M9", 35.880, 465.515],
    ["M8", 22.245, 467.480],
    ["M8", 22.245, 472.680],
    ["M8", 22.245, 477.880],
    ["M9", 25.480, 472.515],
    ["M9", 30.680, 472.515],
    ["M9", 35.880, 472.515],
    ["M8", 29.245, 467.480],
    ["M8", 29.245, 472.680],
    ["M8", 29.245, 477.880],
    ["M9", 25.480, 479.515],
    ["M9", 30.680, 479.515],
    ["M9", 35.880, 479.515],
    ["M8", 36.245, 467.480],
    ["M8", 36.245, 472.680],
    ["M8", 36.245, 477.880],
    ["M9", 25.480, 565.515],
    ["M9", 30.680, 565.515],
    ["M9", 35.880, 565.515],
    ["M8", 22.245, 566.280],
    ["M8", 22.245, 571.480],
    ["M8", 22.245, 576.680],
    ["M9", 25.480, 572.515],
    ["M9", 30.680, 572.515],
    ["M9", 35.880, 572.515],
    ["M8", 29.245, 566.280],
    ["M8", 29.245, 571.480],
    ["M8", 29.245, 576.680],
    ["M9", 25.480, 579.515],
    ["M9", 30.680, 579.515],
    ["M9", 35.880, 579.515],
    ["M8", 36.245, 566.280],
    ["M8", 36.245, 571.480],
    ["M8", 36.245, 576.680],
    ["M9", 72.280, 15.515],
    ["M9", 77.480, 15.515],
    ["M9", 82.680, 15.515],
    ["M8", 72.245, 20.280],
    ["M8", 72.245, 25.480],
    ["M9", 72.280, 22.515],
    ["M9", 77.480, 22.515],
    ["M9", 82.680, 22.515],
    ["M8", 79.245, 20.280],
    ["M8", 79.245, 25.480],
    ["M9", 72.280, 29.515],
    ["M9", 77.480, 29.515],
    ["M9", 82.680, 29.515],
    ["M8", 86.245, 20.280],
    ["M8", 86.245, 25.480],
    ["M9", 72.280, 115.515],
    ["M9", 77.480, 115.515],
    ["M9", 82.680, 115.515],
    ["M8", 72.245, 119.080],
    ["M8", 72.245, 124.280],
    ["M8", 72.245, 129.480],
    ["M9", 72.280, 122.515],
    ["M9", 77.480, 122.515],
    ["M9", 82.680, 122.515],
    ["M8", 79.245, 119.080],
    ["M8", 79.245, 124.280],
    ["M8", 79.245, 129.480],
    ["M9", 72.280, 129.515],
    ["M9", 77.480, 129.515],
    ["M9", 82.680, 129.515],
    ["M8", 86.245, 119.080],
    ["M8", 86.245, 124.280],
    ["M8", 86.245, 129.480],
    ["M9", 72.280, 215.515],
    ["M9", 77.480, 215.515],
    ["M9", 82.680, 215.515],
    ["M8", 72.245, 217.880],
    ["M8", 72.245, 223.080],
    ["M8", 72.245, 228.280],
    ["M9", 72.280, 222.515],
    ["M9", 77.480, 222.515],
    ["M9", 82.680, 222.515],
    ["M8", 79.245, 217.880],
    ["M8", 79.245, 223.080],
    ["M8", 79.245, 228.280],
    ["M9", 72.280, 229.515],
    ["M9", 77.480, 229.515],
    ["M9", 82.680, 229.515],
    ["M8", 86.245, 217.880],
    ["M8", 86.245, 223.080],
    ["M8", 86.245, 228.280],
    ["M9", 72.280, 315.515],
    ["M9", 77.480, 315.515],
    ["M9", 82.680, 315.515],
    ["M8", 72.245, 316.680],
    ["M8", 72.245, 321.880],
    ["M8", 72.245, 327.080],
    ["M9", 72.280, 322.515],
    ["M9", 77.480, 322.515],
    ["M9", 82.680, 322.515],
    ["M8", 79.245, 316.680],
    ["M8", 79.245, 321.880],
    ["M8", 79.245, 327.080],
    ["M9", 72.280, 329.515],
    ["M9", 77.480, 329.515],
    ["M9", 82.680, 329.515],
    ["M8", 86.245, 316.680],
    ["M8", 86.245, 321.880],
    ["M8", 86.245, 327.080],
    ["M9", 72.280, 415.515],
    ["M9", 77.480, 415.515],
    ["M9", 82.680, 415.515],
    ["M8", 72.245, 415.480],
    ["M8", 72.245, 420.680],
    ["M8", 72.245, 425.880],
    ["M9", 72.280, 422.515],
    ["M9", 77.480, 422.515],
    ["M9", 82.680, 422.515],
    ["M8", 79.245, 415.480],
    ["M8", 79.245, 420.680],
    ["M8", 79.245, 425.880],
    ["M9", 72.280, 429.515],
    ["M9", 77.480, 429.515],
    ["M9", 82.680, 429.515],
    ["M8", 86.245, 415.480],
    ["M8", 86.245, 420.680],
    ["M8", 86.245, 425.880],
    ["M9", 72.280, 515.515],
    ["M9", 77.480, 515.515],
    ["M9", 82.680, 515.515],
    ["M8", 72.245, 519.480],
    ["M8", 72.245, 524.680],
    ["M9", 72.280, 522.515],
    ["M9", 77.480, 522.515],
    ["M9", 82.680, 522.515],
    ["M8", 79.245, 519.480],
    ["M8", 79.245, 524.680],
    ["M9", 72.280, 529.515],
    ["M9", 77.480, 529.515],
    ["M9", 82.680, 529.515],
    ["M8", 86.245, 519.480],
    ["M8", 86.245, 524.680],
    ["M9", 72.280, 615.515],
    ["M9", 77.480, 615.515],
    ["M9", 82.680, 615.515],
    ["M8", 72.245, 618.280],
    ["M8", 72.245, 623.480],
    ["M8", 72.245, 628.680],
    ["M9", 72.280, 622.515],
    ["M9", 77.480, 622.515],
    ["M9", 82.680, 622.515],
    ["M8", 79.245, 618.280],
    ["M8", 79.245, 623.480],
    ["M8", 79.245, 628.680],
    ["M9", 72.280, 629.515],
    ["M9", 77.480, 629.515],
    ["M9", 82.680, 629.515],
    ["M8", 86.245, 618.280],
    ["M8", 86.245, 623.480],
    ["M8", 86.245, 628.680],
    ["M9", 124.280, 65.515],
    ["M9", 129.480, 65.515],
    ["M9", 134.680, 65.515],
    ["M8", 122.245, 67.080],
    ["M8", 122.245, 72.280],
    ["M8", 122.245, 77.480],
    ["M9", 124.280, 72.515],
    ["M9", 129.480, 72.515],
    ["M9", 134.680, 72.515],
    ["M8", 129.245, 67.080],
    ["M8", 129.245, 72.280],
    ["M8", 129.245, 77.480],
    ["M9", 124.280, 79.515],
    ["M9", 129.480, 79.515],
    ["M9", 134.680, 79.515],
    ["M8", 136.245, 67.080],
    ["M8", 136.245, 72.280],
    ["M8", 136.245, 77.480],
    ["M9", 124.280, 165.515],
    ["M9", 129.480, 165.515],
    ["M9", 134.680, 165.515],
    ["M8", 122.245, 165.880],
    ["M8", 122.245, 171.080],
    ["M8", 122.245, 176.280],
    ["M9", 124.280, 172.515],
    ["M9", 129.480, 172.515],
    ["M9", 134.680, 172.515],
    ["M8", 129.245, 165.880],
    ["M8", 129.245, 171.080],
    ["M8", 129.245, 176.280],
    ["M9", 124.280, 179.515],
    ["M9", 129.480, 179.515],
    ["M9", 134.680, 179.515],
    ["M8", 136.245, 165.880],
    ["M8", 136.245, 171.080],
    ["M8", 136.245, 176.280],
    ["M9", 124.280, 265.515],
    ["M9", 129.480, 265.515],
    ["M9", 134.680, 265.515],
    ["M8", 122.245, 269.880],
    ["M8", 122.245, 275.080],
    ["M9", 124.280, 272.515],
    ["M9", 129.480, 272.515],
    ["M9", 134.680, 272.515],
    ["M8", 129.245, 269.880],
    ["M8", 129.245, 275.080],
    ["M9", 124.280, 279.515],
    ["M9", 129.480, 279.515],
    ["M9", 134.680, 279.515],
    ["M8", 136.245, 269.880],
    ["M8", 136.245, 275.080],
    ["M9", 124.280, 365.515],
    ["M9", 129.480, 365.515],
    ["M9", 134.680, 365.515],
    ["M8", 122.245, 368.680],
    ["M8", 122.245, 373.880],
    ["M8", 122.245, 379.080],
    ["M9", 124.280, 372.515],
    ["M9", 129.480, 372.515],
    ["M9", 134.680, 372.515],
    ["M8", 129.245, 368.680],
    ["M8", 129.245, 373.880],
    ["M8", 129.245, 379.080],
    ["M9", 124.280, 379.515],
    ["M9", 129.480, 379.515],
    ["M9", 134.680, 379.515],
    ["M8", 136.245, 368.680],
    ["M8", 136.245, 373.880],
    ["M8", 136.245, 379.080],
    ["M9", 124.280, 465.515],
    ["M9", 129.480, 465.515],
    ["M9", 134.680, 465.515],
    ["M8", 122.245, 467.480],
    ["M8", 122.245, 472.680],
    ["M8", 122.245, 477.880],
    ["M9", 124.280, 472.515],
    ["M9", 129.480, 472.515],
    ["M9", 134.680, 472.515],
    ["M8", 129.245, 467.480],
    ["M8", 129.245, 472.680],
    ["M8", 129.245, 477.880],
    ["M9", 124.280, 479.515],
    ["M9", 129.480, 479.515],
    ["M9", 134.680, 479.515],
    ["M8", 136.245, 467.480],
    ["M8", 136.245, 472.680],
    ["M8", 136.245, 477.880],
    ["M9", 124.280, 565.515],
    ["M9", 129.480, 565.515],
    ["M9", 134.680, 565.515],
    ["M8", 122.245, 566.280],
    ["M8", 122.245, 571.480],
    ["M8", 122.245, 576.680],
    ["M9", 124.280, 572.515],
    ["M9", 129.480, 572.515],
    ["M9", 134.680, 572.515],
    ["M8", 129.245, 566.280],
    ["M8", 129.245, 571.480],
    ["M8", 129.245, 576.680],
    ["M9", 124.280, 579.515],
    ["M9", 129.480, 579.515],
    ["M9", 134.680, 579.515],
    ["M8", 136.245, 566.280],
    ["M8", 136.245, 571.480],
    ["M8", 136.245, 576.680]
]
