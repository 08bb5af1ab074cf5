# Bump feed points of the top for the sign-off's IR check, generated from the
# top's floorplan by flow/sgr_top/bumps.tcl (make signoff/sgr_top.power.toml).
[power]
sources.VDD = [
    ["M9", 15.680, 1.830],
    ["M9", 22.480, 1.830],
    ["M8", 9.395, 2.080],
    ["M8", 9.395, 8.080],
    ["M8", 9.395, 14.080],
    ["M9", 15.680, 8.830],
    ["M9", 22.480, 8.830],
    ["M8", 16.395, 2.080],
    ["M8", 16.395, 8.080],
    ["M8", 16.395, 14.080],
    ["M9", 15.680, 15.830],
    ["M9", 22.480, 15.830],
    ["M8", 23.395, 2.080],
    ["M8", 23.395, 8.080],
    ["M8", 23.395, 14.080],
    ["M9", 15.680, 101.830],
    ["M9", 22.480, 101.830],
    ["M8", 9.395, 104.080],
    ["M8", 9.395, 110.080],
    ["M9", 15.680, 108.830],
    ["M9", 22.480, 108.830],
    ["M8", 16.395, 104.080],
    ["M8", 16.395, 110.080],
    ["M9", 15.680, 115.830],
    ["M9", 22.480, 115.830],
    ["M8", 23.395, 104.080],
    ["M8", 23.395, 110.080],
    ["M9", 15.680, 201.830],
    ["M9", 22.480, 201.830],
    ["M8", 9.395, 206.080],
    ["M8", 9.395, 212.080],
    ["M9", 15.680, 208.830],
    ["M9", 22.480, 208.830],
    ["M8", 16.395, 206.080],
    ["M8", 16.395, 212.080],
    ["M9", 15.680, 215.830],
    ["M9", 22.480, 215.830],
    ["M8", 23.395, 206.080],
    ["M8", 23.395, 212.080],
    ["M9", 15.680, 301.830],
    ["M9", 22.480, 301.830],
    ["M8", 9.395, 302.080],
    ["M8", 9.395, 308.080],
    ["M8", 9.395, 314.080],
    ["M9", 15.680, 308.830],
    ["M9", 22.480, 308.830],
    ["M8", 16.395, 302.080],
    ["M8", 16.395, 308.080],
    ["M8", 16.395, 314.080],
    ["M9", 15.680, 315.830],
    ["M9", 22.480, 315.830],
    ["M8", 23.395, 302.080],
    ["M8", 23.395, 308.080],
    ["M8", 23.395, 314.080],
    ["M9", 15.680, 401.830],
    ["M9", 22.480, 401.830],
    ["M8", 9.395, 404.080],
    ["M8", 9.395, 410.080],
    ["M9", 15.680, 408.830],
    ["M9", 22.480, 408.830],
    ["M8", 16.395, 404.080],
    ["M8", 16.395, 410.080],
    ["M9", 15.680, 415.830],
    ["M9", 22.480, 415.830],
    ["M8", 23.395, 404.080],
    ["M8", 23.395, 410.080],
    ["M9", 15.680, 501.830],
    ["M9", 22.480, 501.830],
    ["M8", 9.395, 506.080],
    ["M8", 9.395, 512.080],
    ["M9", 15.680, 508.830],
    ["M9", 22.480, 508.830],
    ["M8", 16.395, 506.080],
    ["M8", 16.395, 512.080],
    ["M9", 15.680, 515.830],
    ["M9", 22.480, 515.830],
    ["M8", 23.395, 506.080],
    ["M8", 23.395, 512.080],
    ["M9", 15.680, 601.830],
    ["M9", 22.480, 601.830],
    ["M8", 9.395, 602.080],
    ["M8", 9.395, 608.080],
    ["M8", 9.395, 614.080],
    ["M9", 15.680, 608.830],
    ["M9", 22.480, 608.830],
    ["M8", 16.395, 602.080],
    ["M8", 16.395, 608.080],
    ["M8", 16.395, 614.080],
    ["M9", 15.680, 615.830],
    ["M9", 22.480, 615.830],
    ["M8", 23.395, 602.080],
    ["M8", 23.395, 608.080],
    ["M8", 23.395, 614.080],
    ["M9", 15.680, 701.830],
    ["M9", 22.480, 701.830],
    ["M8", 9.395, 704.080],
    ["M8", 9.395, 710.080],
    ["M9", 15.680, 708.830],
    ["M9", 22.480, 708.830],
    ["M8", 16.395, 704.080],
    ["M8", 16.395, 710.080],
    ["M9", 15.680, 715.830],
    ["M9", 22.480, 715.830],
    ["M8", 23.395, 704.080],
    ["M8", 23.395, 710.080],
    ["M9", 63.280, 51.830],
    ["M9", 70.080, 51.830],
    ["M8", 59.395, 56.080],
    ["M8", 59.395, 62.080],
    ["M9", 63.280, 58.830],
    ["M9", 70.080, 58.830],
    ["M8", 66.395, 56.080],
    ["M8", 66.395, 62.080],
    ["M9", 63.280, 65.830],
    ["M9", 70.080, 65.830],
    ["M8", 73.395, 56.080],
    ["M8", 73.395, 62.080],
    ["M9", 63.280, 151.830],
    ["M9", 70.080, 151.830],
    ["M8", 59.395, 152.080],
    ["M8", 59.395, 158.080],
    ["M8", 59.395, 164.080],
    ["M9", 63.280, 158.830],
    ["M9", 70.080, 158.830],
    ["M8", 66.395, 152.080],
    ["M8", 66.395, 158.080],
    ["M8", 66.395, 164.080],
    ["M9", 63.280, 165.830],
    ["M9", 70.080, 165.830],
    ["M8", 73.395, 152.080],
    ["M8", 73.395, 158.080],
    ["M8", 73.395, 164.080],
    ["M9", 63.280, 251.830],
    ["M9", 70.080, 251.830],
    ["M8", 59.395, 254.080],
    ["M8", 59.395, 260.080],
    ["M9", 63.280, 258.830],
    ["M9", 70.080, 258.830],
    ["M8", 66.395, 254.080],
    ["M8", 66.395, 260.080],
    ["M9", 63.280, 265.830],
    ["M9", 70.080, 265.830],
    ["M8", 73.395, 254.080],
    ["M8", 73.395, 260.080],
    ["M9", 63.280, 351.830],
    ["M9", 70.080, 351.830],
    ["M8", 59.395, 356.080],
    ["M8", 59.395, 362.080],
    ["M9", 63.280, 358.830],
    ["M9", 70.080, 358.830],
    ["M8", 66.395, 356.080],
    ["M8", 66.395, 362.080],
    ["M9", 63.280, 365.830],
    ["M9", 70.080, 365.830],
    ["M8", 73.395, 356.080],
    ["M8", 73.395, 362.080],
    ["M9", 63.280, 451.830],
    ["M9", 70.080, 451.830],
    ["M8", 59.395, 452.080],
    ["M8", 59.395, 458.080],
    ["M8", 59.395, 464.080],
    ["M9", 63.280, 458.830],
    ["M9", 70.080, 458.830],
    ["M8", 66.395, 452.080],
    ["M8", 66.395, 458.080],
    ["M8", 66.395, 464.080],
    ["M9", 63.280, 465.830],
    ["M9", 70.080, 465.830],
    ["M8", 73.395, 452.080],
    ["M8", 73.395, 458.080],
    ["M8", 73.395, 464.080],
    ["M9", 63.280, 551.830],
    ["M9", 70.080, 551.830],
    ["M8", 59.395, 554.080],
    ["M8", 59.395, 560.080],
    ["M9", 63.280, 558.830],
    ["M9", 70.080, 558.830],
    ["M8", 66.395, 554.080],
    ["M8", 66.395, 560.080],
    ["M9", 63.280, 565.830],
    ["M9", 70.080, 565.830],
    ["M8", 73.395, 554.080],
    ["M8", 73.395, 560.080],
    ["M9", 63.280, 651.830],
    ["M9", 70.080, 651.830],
    ["M8", 59.395, 656.080],
    ["M8", 59.395, 662.080],
    ["M9", 63.280, 658.830],
    ["M9", 70.080, 658.830],
    ["M8", 66.395, 656.080],
    ["M8", 66.395, 662.080],
    ["M9", 63.280, 665.830],
    ["M9", 70.080, 665.830],
    ["M8", 73.395, 656.080],
    ["M8", 73.395, 662.080],
    ["M9", 110.880, 1.830],
    ["M9", 117.680, 1.830],
    ["M8", 109.395, 2.080],
    ["M8", 109.395, 8.080],
    ["M8", 109.395, 14.080],
    ["M9", 110.880, 8.830],
    ["M9", 117.680, 8.830],
    ["M8", 116.395, 2.080],
    ["M8", 116.395, 8.080],
    ["M8", 116.395, 14.080],
    ["M9", 110.880, 15.830],
    ["M9", 117.680, 15.830],
    ["M8", 123.395, 2.080],
    ["M8", 123.395, 8.080],
    ["M8", 123.395, 14.080],
    ["M9", 110.880, 101.830],
    ["M9", 117.680, 101.830],
    ["M8", 109.395, 104.080],
    ["M8", 109.395, 110.080],
    ["M9", 110.880, 108.830],
    ["M9", 117.680, 108.830],
    ["M8", 116.395, 104.080],
    ["M8", 116.395, 110.080],
    ["M9", 110.880, 115.830],
    ["M9", 117.680, 115.830],
    ["M8", 123.395, 104.080],
    ["M8", 123.395, 110.080],
    ["M9", 110.880, 201.830],
    ["M9", 117.680, 201.830],
    ["M8", 109.395, 206.080],
    ["M8", 109.395, 212.080],
    ["M9", 110.880, 208.830],
    ["M9", 117.680, 208.830],
    ["M8", 116.395, 206.080],
    ["M8", 116.395, 212.080],
    ["M9", 110.880, 215.830],
    ["M9", 117.680, 215.830],
    ["M8", 123.395, 206.080],
    ["M8", 123.395, 212.080],
    ["M9", 110.880, 301.830],
    ["M9", 117.680, 301.830],
    ["M8", 109.395, 302.080],
    ["M8", 109.395, 308.080],
    ["M8", 109.395, 314.080],
    ["M9", 110.880, 308.830],
    ["M9", 117.680, 308.830],
    ["M8", 116.395, 302.080],
    ["M8", 116.395, 308.080],
    ["M8", 116.395, 314.080],
    ["M9", 110.880, 315.830],
    ["M9", 117.680, 315.830],
    ["M8", 123.395, 302.080],
    ["M8", 123.395, 308.080],
    ["M8", 123.395, 314.080],
    ["M9", 110.880, 401.830],
    ["M9", 117.680, 401.830],
    ["M8", 109.395, 404.080],
    ["M8", 109.395, 410.080],
    ["M9", 110.880, 408.830],
    ["M9", 117.680, 408.830],
    ["M8", 116.395, 404.080],
    ["M8", 116.395, 410.080],
    ["M9", 110.880, 415.830],
    ["M9", 117.680, 415.830],
    ["M8", 123.395, 404.080],
    ["M8", 123.395, 410.080],
    ["M9", 110.880, 501.830],
    ["M9", 117.680, 501.830],
    ["M8", 109.395, 506.080],
    ["M8", 109.395, 512.080],
    ["M9", 110.880, 508.830],
    ["M9", 117.680, 508.830],
    ["M8", 116.395, 506.080],
    ["M8", 116.395, 512.080],
    ["M9", 110.880, 515.830],
    ["M9", 117.680, 515.830],
    ["M8", 123.395, 506.080],
    ["M8", 123.395, 512.080],
    ["M9", 110.880, 601.830],
    ["M9", 117.680, 601.830],
    ["M8", 109.395, 602.080],
    ["M8", 109.395, 608.080],
    ["M8", 109.395, 614.080],
    ["M9", 110.880, 608.830],
    ["M9", 117.680, 608.830],
    ["M8", 116.395, 602.080],
    ["M8", 116.395, 608.080],
    ["M8", 116.395, 614.080],
    ["M9", 110.880, 615.830],
    ["M9", 117.680, 615.830],
    ["M8", 123.395, 602.080],
    ["M8", 123.395, 608.080],
    ["M8", 123.395, 614.080],
    ["M9", 110.880, 701.830],
    ["M9", 117.680, 701.830],
    ["M8", 109.395, 704.080],
    ["M8", 109.395, 710.080],
    ["M9", 110.880, 708.830],
    ["M9", 117.680, 708.830],
    ["M8", 116.395, 704.080],
    ["M8", 116.395, 710.080],
    ["M9", 110.880, 715.830],
    ["M9", 117.680, 715.830],
    ["M8", 123.395, 704.080],
    ["M8", 123.395, 710.080],
    ["M9", 165.280, 51.830],
    ["M9", 172.080, 51.830],
    ["M8", 159.395, 56.080],
    ["M8", 159.395, 62.080],
    ["M9", 165.280, 58.830],
    ["M9", 172.080, 58.830],
    ["M8", 166.395, 56.080],
    ["M8", 166.395, 62.080],
    ["M9", 165.280, 65.830],
    ["M9", 172.080, 65.830],
    ["M8", 173.395, 56.080],
    ["M8", 173.395, 62.080],
    ["M9", 165.280, 151.830],
    ["M9", 172.080, 151.830],
    ["M8", 159.395, 152.080],
    ["M8", 159.395, 158.080],
    ["M8", 159.395, 164.080],
    ["M9", 165.280, 158.830],
    ["M9", 172.080, 158.830],
    ["M8", 166.395, 152.080],
    ["M8", 166.395, 158.080],
    ["M8", 166.395, 164.080],
    ["M9", 165.280, 165.830],
    ["M9", 172.080, 165.830],
    ["M8", 173.395, 152.080],
    ["M8", 173.395, 158.080],
    ["M8", 173.395, 164.080],
    ["M9", 165.280, 251.830],
    ["M9", 172.080, 251.830],
    ["M8", 159.395, 254.080],
    ["M8", 159.395, 260.080],
    ["M9", 165.280, 258.830],
    ["M9", 172.080, 258.830],
    ["M8", 166.395, 254.080],
    ["M8", 166.395, 260.080],
    ["M9", 165.280, 265.830],
    ["M9", 172.080, 265.830],
    ["M8", 173.395, 254.080],
    ["M8", 173.395, 260.080],
    ["M9", 165.280, 351.830],
    ["M9", 172.080, 351.830],
    ["M8", 159.395, 356.080],
    ["M8", 159.395, 362.080],
    ["M9", 165.280, 358.830],
    ["M9", 172.080, 358.830],
    ["M8", 166.395, 356.080],
    ["M8", 166.395, 362.080],
    ["M9", 165.280, 365.830],
    ["M9", 172.080, 365.830],
    ["M8", 173.395, 356.080],
    ["M8", 173.395, 362.080],
    ["M9", 165.280, 451.830],
    ["M9", 172.080, 451.830],
    ["M8", 159.395, 452.080],
    ["M8", 159.395, 458.080],
    ["M8", 159.395, 464.080],
    ["M9", 165.280, 458.830],
    ["M9", 172.080, 458.830],
    ["M8", 166.395, 452.080],
    ["M8", 166.395, 458.080],
    ["M8", 166.395, 464.080],
    ["M9", 165.280, 465.830],
    ["M9", 172.080, 465.830],
    ["M8", 173.395, 452.080],
    ["M8", 173.395, 458.080],
    ["M8", 173.395, 464.080],
    ["M9", 165.280, 551.830],
    ["M9", 172.080, 551.830],
    ["M8", 159.395, 554.080],
    ["M8", 159.395, 560.080],
    ["M9", 165.280, 558.830],
    ["M9", 172.080, 558.830],
    ["M8", 166.395, 554.080],
    ["M8", 166.395, 560.080],
    ["M9", 165.280, 565.830],
    ["M9", 172.080, 565.830],
    ["M8", 173.395, 554.080],
    ["M8", 173.395, 560.080],
    ["M9", 165.280, 651.830],
    ["M9", 172.080, 651.830],
    ["M8", 159.395, 656.080],
    ["M8", 159.395, 662.080],
    ["M9", 165.280, 658.830],
    ["M9", 172.080, 658.830],
    ["M8", 166.395, 656.080],
    ["M8", 166.395, 662.080],
    ["M9", 165.280, 665.830],
    ["M9", 172.080, 665.830],
    ["M8", 173.395, 656.080],
    ["M8", 173.395, 662.080]
]
sources.VSS = [
    ["M9", 12.280, 51.830],
    ["M9", 19.080, 51.830],
    ["M8", 9.395, 53.080],
    ["M8", 9.395, 59.080],
    ["M8", 9.395, 65.080],
    ["M9", 12.280, 58.830],
    ["M9", 19.080, 58.830],
    ["M8", 16.395, 53.080],
    ["M8", 16.395, 59.080],
    ["M8", 16.395, 65.080],
    ["M9", 12.280, 65.830],
    ["M9", 19.080, 65.830],
    ["M8", 23.395, 53.080],
    ["M8", 23.395, 59.080],
    ["M8", 23.395, 65.080],
    ["M9", 12.280, 151.830],
    ["M9", 19.080, 151.830],
    ["M8", 9.395, 155.080],
    ["M8", 9.395, 161.080],
    ["M9", 12.280, 158.830],
    ["M9", 19.080, 158.830],
    ["M8", 16.395, 155.080],
    ["M8", 16.395, 161.080],
    ["M9", 12.280, 165.830],
    ["M9", 19.080, 165.830],
    ["M8", 23.395, 155.080],
    ["M8", 23.395, 161.080],
    ["M9", 12.280, 251.830],
    ["M9", 19.080, 251.830],
    ["M8", 9.395, 257.080],
    ["M8", 9.395, 263.080],
    ["M9", 12.280, 258.830],
    ["M9", 19.080, 258.830],
    ["M8", 16.395, 257.080],
    ["M8", 16.395, 263.080],
    ["M9", 12.280, 265.830],
    ["M9", 19.080, 265.830],
    ["M8", 23.395, 257.080],
    ["M8", 23.395, 263.080],
    ["M9", 12.280, 351.830],
    ["M9", 19.080, 351.830],
    ["M8", 9.395, 353.080],
    ["M8", 9.395, 359.080],
    ["M8", 9.395, 365.080],
    ["M9", 12.280, 358.830],
    ["M9", 19.080, 358.830],
    ["M8", 16.395, 353.080],
    ["M8", 16.395, 359.080],
    ["M8", 16.395, 365.080],
    ["M9", 12.280, 365.830],
    ["M9", 19.080, 365.830],
    ["M8", 23.395, 353.080],
    ["M8", 23.395, 359.080],
    ["M8", 23.395, 365.080],
    ["M9", 12.280, 451.830],
    ["M9", 19.080, 451.830],
    ["M8", 9.395, 455.080],
    ["M8", 9.395, 461.080],
    ["M9", 12.280, 458.830],
    ["M9", 19.080, 458.830],
    ["M8", 16.395, 455.080],
    ["M8", 16.395, 461.080],
    ["M9", 12.280, 465.830],
    ["M9", 19.080, 465.830],
    ["M8", 23.395, 455.080],
    ["M8", 23.395, 461.080],
    ["M9", 12.280, 551.830],
    ["M9", 19.080, 551.830],
    ["M8", 9.395, 557.080],
    ["M8", 9.395, 563.080],
    ["M9", 12.280, 558.830],
    ["M9", 19.080, 558.830],
    ["M8", 16.395, 557.080],
    ["M8", 16.395, 563.080],
    ["M9", 12.280, 565.830],
    ["M9", 19.080, 565.830],
    ["M8", 23.395, 557.080],
    ["M8", 23.395, 563.080],
    ["M9", 12.280, 651.830],
    ["M9", 19.080, 651.830],
    ["M8", 9.395, 653.080],
    ["M8", 9.395, 659.080],
    ["M8", 9.395, 665.080],
    ["M9", 12.280, 658.830],
    ["M9", 19.080, 658.830],
    ["M8", 16.395, 653.080],
    ["M8", 16.395, 659.080],
    ["M8", 16.395, 665.080],
    ["M9", 12.280, 665.830],
    ["M9", 19.080, 665.830],
    ["M8", 23.395, 653.080],
    ["M8", 23.395, 659.080],
    ["M8", 23.395, 665.080],
    ["M9", 59.880, 4.180],
    ["M9", 66.680, 4.180],
    ["M8", 59.395, 5.080],
    ["M8", 59.395, 11.080],
    ["M9", 59.880, 8.830],
    ["M9", 66.680, 8.830],
    ["M8", 66.395, 5.080],
    ["M8", 66.395, 11.080],
    ["M9", 59.880, 15.830],
    ["M9", 66.680, 15.830],
    ["M8", 73.395, 5.080],
    ["M8", 73.395, 11.080],
    ["M9", 59.880, 101.830],
    ["M9", 66.680, 101.830],
    ["M8", 59.395, 107.080],
    ["M8", 59.395, 113.080],
    ["M9", 59.880, 108.830],
    ["M9", 66.680, 108.830],
    ["M8", 66.395, 107.080],
    ["M8", 66.395, 113.080],
    ["M9", 59.880, 115.830],
    ["M9", 66.680, 115.830],
    ["M8", 73.395, 107.080],
    ["M8", 73.395, 113.080],
    ["M9", 59.880, 201.830],
    ["M9", 66.680, 201.830],
    ["M8", 59.395, 203.080],
    ["M8", 59.395, 209.080],
    ["M8", 59.395, 215.080],
    ["M9", 59.880, 208.830],
    ["M9", 66.680, 208.830],
    ["M8", 66.395, 203.080],
    ["M8", 66.395, 209.080],
    ["M8", 66.395, 215.080],
    ["M9", 59.880, 215.830],
    ["M9", 66.680, 215.830],
    ["M8", 73.395, 203.080],
    ["M8", 73.395, 209.080],
    ["M8", 73.395, 215.080],
    ["M9", 59.880, 301.830],
    ["M9", 66.680, 301.830],
    ["M8", 59.395, 305.080],
    ["M8", 59.395, 311.080],
    ["M9", 59.880, 308.830],
    ["M9", 66.680, 308.830],
    ["M8", 66.395, 305.080],
    ["M8", 66.395, 311.080],
    ["M9", 59.880, 315.830],
    ["M9", 66.680, 315.830],
    ["M8", 73.395, 305.080],
    ["M8", 73.395, 311.080],
    ["M9", 59.880, 401.830],
    ["M9", 66.680, 401.830],
    ["M8", 59.395, 407.080],
    ["M8", 59.395, 413.080],
    ["M9", 59.880, 408.830],
    ["M9", 66.680, 408.830],
    ["M8", 66.395, 407.080],
    ["M8", 66.395, 413.080],
    ["M9", 59.880, 415.830],
    ["M9", 66.680, 415.830],
    ["M8", 73.395, 407.080],
    ["M8", 73.395, 413.080],
    ["M9", 59.880, 501.830],
    ["M9", 66.680, 501.830],
    ["M8", 59.395, 503.080],
    ["M8", 59.395, 509.080],
    ["M8", 59.395, 515.080],
    ["M9", 59.880, 508.830],
    ["M9", 66.680, 508.830],
    ["M8", 66.395, 503.080],
    ["M8", 66.395, 509.080],
    ["M8", 66.395, 515.080],
    ["M9", 59.880, 515.830],
    ["M9", 66.680, 515.830],
    ["M8", 73.395, 503.080],
    ["M8", 73.395, 509.080],
    ["M8", 73.395, 515.080],
    ["M9", 59.880, 601.830],
    ["M9", 66.680, 601.830],
    ["M8", 59.395, 605.080],
    ["M8", 59.395, 611.080],
    ["M9", 59.880, 608.830],
    ["M9", 66.680, 608.830],
    ["M8", 66.395, 605.080],
    ["M8", 66.395, 611.080],
    ["M9", 59.880, 615.830],
    ["M9", 66.680, 615.830],
    ["M8", 73.395, 605.080],
    ["M8", 73.395, 611.080],
    ["M9", 59.880, 701.830],
    ["M9", 66.680, 701.830],
    ["M8", 59.395, 707.080],
    ["M8", 59.395, 713.080],
    ["M9", 59.880, 708.830],
    ["M9", 66.680, 708.830],
    ["M8", 66.395, 707.080],
    ["M8", 66.395, 713.080],
    ["M9", 59.880, 713.980],
    ["M9", 66.680, 713.980],
    ["M8", 73.395, 707.080],
    ["M8", 73.395, 713.080],
    ["M9", 114.280, 51.830],
    ["M9", 121.080, 51.830],
    ["M8", 109.395, 53.080],
    ["M8", 109.395, 59.080],
    ["M8", 109.395, 65.080],
    ["M9", 114.280, 58.830],
    ["M9", 121.080, 58.830],
    ["M8", 116.395, 53.080],
    ["M8", 116.395, 59.080],
    ["M8", 116.395, 65.080],
    ["M9", 114.280, 65.830],
    ["M9", 121.080, 65.830],
    ["M8", 123.395, 53.080],
    ["M8", 123.395, 59.080],
    ["M8", 123.395, 65.080],
    ["M9", 114.280, 151.830],
    ["M9", 121.080, 151.830],
    ["M8", 109.395, 155.080],
    ["M8", 109.395, 161.080],
    ["M9", 114.280, 158.830],
    ["M9", 121.080, 158.830],
    ["M8", 116.395, 155.080],
    ["M8", 116.395, 161.080],
    ["M9", 114.280, 165.830],
    ["M9", 121.080, 165.830],
    ["M8", 123.395, 155.080],
    ["M8", 123.395, 161.080],
    ["M9", 114.280, 251.830],
    ["M9", 121.080, 251.830],
    ["M8", 109.395, 257.080],
    ["M8", 109.395, 263.080],
    ["M9", 114.280, 258.830],
    ["M9", 121.080, 258.830],
    ["M8", 116.395, 257.080],
    ["M8", 116.395, 263.080],
    ["M9", 114.280, 265.830],
    ["M9", 121.080, 265.830],
    ["M8", 123.395, 257.080],
    ["M8", 123.395, 263.080],
    ["M9", 114.280, 351.830],
    ["M9", 121.080, 351.830],
    ["M8", 109.395, 353.080],
    ["M8", 109.395, 359.080],
    ["M8", 109.395, 365.080],
    ["M9", 114.280, 358.830],
    ["M9", 121.080, 358.830],
    ["M8", 116.395, 353.080],
    ["M8", 116.395, 359.080],
    ["M8", 116.395, 365.080],
    ["M9", 114.280, 365.830],
    ["M9", 121.080, 365.830],
    ["M8", 123.395, 353.080],
    ["M8", 123.395, 359.080],
    ["M8", 123.395, 365.080],
    ["M9", 114.280, 451.830],
    ["M9", 121.080, 451.830],
    ["M8", 109.395, 455.080],
    ["M8", 109.395, 461.080],
    ["M9", 114.280, 458.830],
    ["M9", 121.080, 458.830],
    ["M8", 116.395, 455.080],
    ["M8", 116.395, 461.080],
    ["M9", 114.280, 465.830],
    ["M9", 121.080, 465.830],
    ["M8", 123.395, 455.080],
    ["M8", 123.395, 461.080],
    ["M9", 114.280, 551.830],
    ["M9", 121.080, 551.830],
    ["M8", 109.395, 557.080],
    ["M8", 109.395, 563.080],
    ["M9", 114.280, 558.830],
    ["M9", 121.080, 558.830],
    ["M8", 116.395, 557.080],
    ["M8", 116.395, 563.080],
    ["M9", 114.280, 565.830],
    ["M9", 121.080, 565.830],
    ["M8", 123.395, 557.080],
    ["M8", 123.395, 563.080],
    ["M9", 114.280, 651.830],
    ["M9", 121.080, 651.830],
    ["M8", 109.395, 653.080],
    ["M8", 109.395, 659.080],
    ["M8", 109.395, 665.080],
    ["M9", 114.280, 658.830],
    ["M9", 121.080, 658.830],
    ["M8", 116.395, 653.080],
    ["M8", 116.395, 659.080],
    ["M8", 116.395, 665.080],
    ["M9", 114.280, 665.830],
    ["M9", 121.080, 665.830],
    ["M8", 123.395, 653.080],
    ["M8", 123.395, 659.080],
    ["M8", 123.395, 665.080],
    ["M9", 161.880, 4.180],
    ["M9", 168.680, 4.180],
    ["M8", 159.395, 5.080],
    ["M8", 159.395, 11.080],
    ["M9", 161.880, 8.830],
    ["M9", 168.680, 8.830],
    ["M8", 166.395, 5.080],
    ["M8", 166.395, 11.080],
    ["M9", 161.880, 15.830],
    ["M9", 168.680, 15.830],
    ["M8", 173.395, 5.080],
    ["M8", 173.395, 11.080],
    ["M9", 161.880, 101.830],
    ["M9", 168.680, 101.830],
    ["M8", 159.395, 107.080],
    ["M8", 159.395, 113.080],
    ["M9", 161.880, 108.830],
    ["M9", 168.680, 108.830],
    ["M8", 166.395, 107.080],
    ["M8", 166.395, 113.080],
    ["M9", 161.880, 115.830],
    ["M9", 168.680, 115.830],
    ["M8", 173.395, 107.080],
    ["M8", 173.395, 113.080],
    ["M9", 161.880, 201.830],
    ["M9", 168.680, 201.830],
    ["M8", 159.395, 203.080],
    ["M8", 159.395, 209.080],
    ["M8", 159.395, 215.080],
    ["M9", 161.880, 208.830],
    ["M9", 168.680, 208.830],
    ["M8", 166.395, 203.080],
    ["M8", 166.395, 209.080],
    ["M8", 166.395, 215.080],
    ["M9", 161.880, 215.830],
    ["M9", 168.680, 215.830],
    ["M8", 173.395, 203.080],
    ["M8", 173.395, 209.080],
    ["M8", 173.395, 215.080],
    ["M9", 161.880, 301.830],
    ["M9", 168.680, 301.830],
    ["M8", 159.395, 305.080],
    ["M8", 159.395, 311.080],
    ["M9", 161.880, 308.830],
    ["M9", 168.680, 308.830],
    ["M8", 166.395, 305.080],
    ["M8", 166.395, 311.080],
    ["M9", 161.880, 315.830],
    ["M9", 168.680, 315.830],
    ["M8", 173.395, 305.080],
    ["M8", 173.395, 311.080],
    ["M9", 161.880, 401.830],
    ["M9", 168.680, 401.830],
    ["M8", 159.395, 407.080],
    ["M8", 159.395, 413.080],
    ["M9", 161.880, 408.830],
    ["M9", 168.680, 408.830],
    ["M8", 166.395, 407.080],
    ["M8", 166.395, 413.080],
    ["M9", 161.880, 415.830],
    ["M9", 168.680, 415.830],
    ["M8", 173.395, 407.080],
    ["M8", 173.395, 413.080],
    ["M9", 161.880, 501.830],
    ["M9", 168.680, 501.830],
    ["M8", 159.395, 503.080],
    ["M8", 159.395, 509.080],
    ["M8", 159.395, 515.080],
    ["M9", 161.880, 508.830],
    ["M9", 168.680, 508.830],
    ["M8", 166.395, 503.080],
    ["M8", 166.395, 509.080],
    ["M8", 166.395, 515.080],
    ["M9", 161.880, 515.830],
    ["M9", 168.680, 515.830],
    ["M8", 173.395, 503.080],
    ["M8", 173.395, 509.080],
    ["M8", 173.395, 515.080],
    ["M9", 161.880, 601.830],
    ["M9", 168.680, 601.830],
    ["M8", 159.395, 605.080],
    ["M8", 159.395, 611.080],
    ["M9", 161.880, 608.830],
    ["M9", 168.680, 608.830],
    ["M8", 166.395, 605.080],
    ["M8", 166.395, 611.080],
    ["M9", 161.880, 615.830],
    ["M9", 168.680, 615.830],
    ["M8", 173.395, 605.080],
    ["M8", 173.395, 611.080],
    ["M9", 161.880, 701.830],
    ["M9", 168.680, 701.830],
    ["M8", 159.395, 707.080],
    ["M8", 159.395, 713.080],
    ["M9", 161.880, 708.830],
    ["M9", 168.680, 708.830],
    ["M8", 166.395, 707.080],
    ["M8", 166.395, 713.080],
    ["M9", 161.880, 713.980],
    ["M9", 168.680, 713.980],
    ["M8", 173.395, 707.080],
    ["M8", 173.395, 713.080]
]
