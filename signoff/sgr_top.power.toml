# Bump feed points of the top for the sign-off's IR check, generated from the
# top's floorplan by flow/sgr_top/bumps.tcl (make signoff/sgr_top.power.toml).
[power]
sources.VDD = [
    ["M9", 12.480, 1.830],
    ["M9", 17.680, 1.830],
    ["M9", 22.880, 1.830],
    ["M8", 9.395, 2.080],
    ["M8", 9.395, 7.280],
    ["M8", 9.395, 12.480],
    ["M9", 12.480, 8.830],
    ["M9", 17.680, 8.830],
    ["M9", 22.880, 8.830],
    ["M8", 16.395, 2.080],
    ["M8", 16.395, 7.280],
    ["M8", 16.395, 12.480],
    ["M9", 12.480, 15.830],
    ["M9", 17.680, 15.830],
    ["M9", 22.880, 15.830],
    ["M8", 23.395, 2.080],
    ["M8", 23.395, 7.280],
    ["M8", 23.395, 12.480],
    ["M9", 12.480, 101.830],
    ["M9", 17.680, 101.830],
    ["M9", 22.880, 101.830],
    ["M8", 9.395, 106.080],
    ["M8", 9.395, 111.280],
    ["M9", 12.480, 108.830],
    ["M9", 17.680, 108.830],
    ["M9", 22.880, 108.830],
    ["M8", 16.395, 106.080],
    ["M8", 16.395, 111.280],
    ["M9", 12.480, 115.830],
    ["M9", 17.680, 115.830],
    ["M9", 22.880, 115.830],
    ["M8", 23.395, 106.080],
    ["M8", 23.395, 111.280],
    ["M9", 12.480, 201.830],
    ["M9", 17.680, 201.830],
    ["M9", 22.880, 201.830],
    ["M8", 9.395, 204.880],
    ["M8", 9.395, 210.080],
    ["M8", 9.395, 215.280],
    ["M9", 12.480, 208.830],
    ["M9", 17.680, 208.830],
    ["M9", 22.880, 208.830],
    ["M8", 16.395, 204.880],
    ["M8", 16.395, 210.080],
    ["M8", 16.395, 215.280],
    ["M9", 12.480, 215.830],
    ["M9", 17.680, 215.830],
    ["M9", 22.880, 215.830],
    ["M8", 23.395, 204.880],
    ["M8", 23.395, 210.080],
    ["M8", 23.395, 215.280],
    ["M9", 12.480, 301.830],
    ["M9", 17.680, 301.830],
    ["M9", 22.880, 301.830],
    ["M8", 9.395, 303.680],
    ["M8", 9.395, 308.880],
    ["M8", 9.395, 314.080],
    ["M9", 12.480, 308.830],
    ["M9", 17.680, 308.830],
    ["M9", 22.880, 308.830],
    ["M8", 16.395, 303.680],
    ["M8", 16.395, 308.880],
    ["M8", 16.395, 314.080],
    ["M9", 12.480, 315.830],
    ["M9", 17.680, 315.830],
    ["M9", 22.880, 315.830],
    ["M8", 23.395, 303.680],
    ["M8", 23.395, 308.880],
    ["M8", 23.395, 314.080],
    ["M9", 12.480, 401.830],
    ["M9", 17.680, 401.830],
    ["M9", 22.880, 401.830],
    ["M8", 9.395, 402.480],
    ["M8", 9.395, 407.680],
    ["M8", 9.395, 412.880],
    ["M9", 12.480, 408.830],
    ["M9", 17.680, 408.830],
    ["M9", 22.880, 408.830],
    ["M8", 16.395, 402.480],
    ["M8", 16.395, 407.680],
    ["M8", 16.395, 412.880],
    ["M9", 12.480, 415.830],
    ["M9", 17.680, 415.830],
    ["M9", 22.880, 415.830],
    ["M8", 23.395, 402.480],
    ["M8", 23.395, 407.680],
    ["M8", 23.395, 412.880],
    ["M9", 12.480, 501.830],
    ["M9", 17.680, 501.830],
    ["M9", 22.880, 501.830],
    ["M8", 9.395, 506.480],
    ["M8", 9.395, 511.680],
    ["M9", 12.480, 508.830],
    ["M9", 17.680, 508.830],
    ["M9", 22.880, 508.830],
    ["M8", 16.395, 506.480],
    ["M8", 16.395, 511.680],
    ["M9", 12.480, 515.830],
    ["M9", 17.680, 515.830],
    ["M9", 22.880, 515.830],
    ["M8", 23.395, 506.480],
    ["M8", 23.395, 511.680],
    ["M9", 12.480, 601.830],
    ["M9", 17.680, 601.830],
    ["M9", 22.880, 601.830],
    ["M8", 9.395, 605.280],
    ["M8", 9.395, 610.480],
    ["M8", 9.395, 615.680],
    ["M9", 12.480, 608.830],
    ["M9", 17.680, 608.830],
    ["M9", 22.880, 608.830],
    ["M8", 16.395, 605.280],
    ["M8", 16.395, 610.480],
    ["M8", 16.395, 615.680],
    ["M9", 12.480, 615.830],
    ["M9", 17.680, 615.830],
    ["M9", 22.880, 615.830],
    ["M8", 23.395, 605.280],
    ["M8", 23.395, 610.480],
    ["M8", 23.395, 615.680],
    ["M9", 12.480, 701.830],
    ["M9", 17.680, 701.830],
    ["M9", 22.880, 701.830],
    ["M8", 9.395, 704.080],
    ["M8", 9.395, 709.280],
    ["M8", 9.395, 714.480],
    ["M9", 12.480, 708.830],
    ["M9", 17.680, 708.830],
    ["M9", 22.880, 708.830],
    ["M8", 16.395, 704.080],
    ["M8", 16.395, 709.280],
    ["M8", 16.395, 714.480],
    ["M9", 12.480, 715.180],
    ["M9", 17.680, 715.180],
    ["M9", 22.880, 715.180],
    ["M8", 23.395, 704.080],
    ["M8", 23.395, 709.280],
    ["M8", 23.395, 714.480],
    ["M9", 59.280, 51.830],
    ["M9", 64.480, 51.830],
    ["M9", 69.680, 51.830],
    ["M8", 59.395, 54.080],
    ["M8", 59.395, 59.280],
    ["M8", 59.395, 64.480],
    ["M9", 59.280, 58.830],
    ["M9", 64.480, 58.830],
    ["M9", 69.680, 58.830],
    ["M8", 66.395, 54.080],
    ["M8", 66.395, 59.280],
    ["M8", 66.395, 64.480],
    ["M9", 59.280, 65.830],
    ["M9", 64.480, 65.830],
    ["M9", 69.680, 65.830],
    ["M8", 73.395, 54.080],
    ["M8", 73.395, 59.280],
    ["M8", 73.395, 64.480],
    ["M9", 59.280, 151.830],
    ["M9", 64.480, 151.830],
    ["M9", 69.680, 151.830],
    ["M8", 59.395, 152.880],
    ["M8", 59.395, 158.080],
    ["M8", 59.395, 163.280],
    ["M9", 59.280, 158.830],
    ["M9", 64.480, 158.830],
    ["M9", 69.680, 158.830],
    ["M8", 66.395, 152.880],
    ["M8", 66.395, 158.080],
    ["M8", 66.395, 163.280],
    ["M9", 59.280, 165.830],
    ["M9", 64.480, 165.830],
    ["M9", 69.680, 165.830],
    ["M8", 73.395, 152.880],
    ["M8", 73.395, 158.080],
    ["M8", 73.395, 163.280],
    ["M9", 59.280, 251.830],
    ["M9", 64.480, 251.830],
    ["M9", 69.680, 251.830],
    ["M8", 59.395, 251.680],
    ["M8", 59.395, 256.880],
    ["M8", 59.395, 262.080],
    ["M9", 59.280, 258.830],
    ["M9", 64.480, 258.830],
    ["M9", 69.680, 258.830],
    ["M8", 66.395, 251.680],
    ["M8", 66.395, 256.880],
    ["M8", 66.395, 262.080],
    ["M9", 59.280, 265.830],
    ["M9", 64.480, 265.830],
    ["M9", 69.680, 265.830],
    ["M8", 73.395, 251.680],
    ["M8", 73.395, 256.880],
    ["M8", 73.395, 262.080],
    ["M9", 59.280, 351.830],
    ["M9", 64.480, 351.830],
    ["M9", 69.680, 351.830],
    ["M8", 59.395, 355.680],
    ["M8", 59.395, 360.880],
    ["M9", 59.280, 358.830],
    ["M9", 64.480, 358.830],
    ["M9", 69.680, 358.830],
    ["M8", 66.395, 355.680],
    ["M8", 66.395, 360.880],
    ["M9", 59.280, 365.830],
    ["M9", 64.480, 365.830],
    ["M9", 69.680, 365.830],
    ["M8", 73.395, 355.680],
    ["M8", 73.395, 360.880],
    ["M9", 59.280, 451.830],
    ["M9", 64.480, 451.830],
    ["M9", 69.680, 451.830],
    ["M8", 59.395, 454.480],
    ["M8", 59.395, 459.680],
    ["M8", 59.395, 464.880],
    ["M9", 59.280, 458.830],
    ["M9", 64.480, 458.830],
    ["M9", 69.680, 458.830],
    ["M8", 66.395, 454.480],
    ["M8", 66.395, 459.680],
    ["M8", 66.395, 464.880],
    ["M9", 59.280, 465.830],
    ["M9", 64.480, 465.830],
    ["M9", 69.680, 465.830],
    ["M8", 73.395, 454.480],
    ["M8", 73.395, 459.680],
    ["M8", 73.395, 464.880],
    ["M9", 59.280, 551.830],
    ["M9", 64.480, 551.830],
    ["M9", 69.680, 551.830],
    ["M8", 59.395, 553.280],
    ["M8", 59.395, 558.480],
    ["M8", 59.395, 563.680],
    ["M9", 59.280, 558.830],
    ["M9", 64.480, 558.830],
    ["M9", 69.680, 558.830],
    ["M8", 66.395, 553.280],
    ["M8", 66.395, 558.480],
    ["M8", 66.395, 563.680],
    ["M9", 59.280, 565.830],
    ["M9", 64.480, 565.830],
    ["M9", 69.680, 565.830],
    ["M8", 73.395, 553.280],
    ["M8", 73.395, 558.480],
    ["M8", 73.395, 563.680],
    ["M9", 59.280, 651.830],
    ["M9", 64.480, 651.830],
    ["M9", 69.680, 651.830],
    ["M8", 59.395, 652.080],
    ["M8", 59.395, 657.280],
    ["M8", 59.395, 662.480],
    ["M9", 59.280, 658.830],
    ["M9", 64.480, 658.830],
    ["M9", 69.680, 658.830],
    ["M8", 66.395, 652.080],
    ["M8", 66.395, 657.280],
    ["M8", 66.395, 662.480],
    ["M9", 59.280, 665.830],
    ["M9", 64.480, 665.830],
    ["M9", 69.680, 665.830],
    ["M8", 73.395, 652.080],
    ["M8", 73.395, 657.280],
    ["M8", 73.395, 662.480],
    ["M9", 111.280, 1.830],
    ["M9", 116.480, 1.830],
    ["M9", 121.680, 1.830],
    ["M8", 109.395, 2.080],
    ["M8", 109.395, 7.280],
    ["M8", 109.395, 12.480],
    ["M9", 111.280, 8.830],
    ["M9", 116.480, 8.830],
    ["M9", 121.680, 8.830],
    ["M8", 116.395, 2.080],
    ["M8", 116.395, 7.280],
    ["M8", 116.395, 12.480],
    ["M9", 111.280, 15.830],
    ["M9", 116.480, 15.830],
    ["M9", 121.680, 15.830],
    ["M8", 123.395, 2.080],
    ["M8", 123.395, 7.280],
    ["M8", 123.395, 12.480],
    ["M9", 111.280, 101.830],
    ["M9", 116.480, 101.830],
    ["M9", 121.680, 101.830],
    ["M8", 109.395, 106.080],
    ["M8", 109.395, 111.280],
    ["M9", 111.280, 108.830],
    ["M9", 116.480, 108.830],
    ["M9", 121.680, 108.830],
    ["M8", 116.395, 106.080],
    ["M8", 116.395, 111.280],
    ["M9", 111.280, 115.830],
    ["M9", 116.480, 115.830],
    ["M9", 121.680, 115.830],
    ["M8", 123.395, 106.080],
    ["M8", 123.395, 111.280],
    ["M9", 111.280, 201.830],
    ["M9", 116.480, 201.830],
    ["M9", 121.680, 201.830],
    ["M8", 109.395, 204.880],
    ["M8", 109.395, 210.080],
    ["M8", 109.395, 215.280],
    ["M9", 111.280, 208.830],
    ["M9", 116.480, 208.830],
    ["M9", 121.680, 208.830],
    ["M8", 116.395, 204.880],
    ["M8", 116.395, 210.080],
    ["M8", 116.395, 215.280],
    ["M9", 111.280, 215.830],
    ["M9", 116.480, 215.830],
    ["M9", 121.680, 215.830],
    ["M8", 123.395, 204.880],
    ["M8", 123.395, 210.080],
    ["M8", 123.395, 215.280],
    ["M9", 111.280, 301.830],
    ["M9", 116.480, 301.830],
    ["M9", 121.680, 301.830],
    ["M8", 109.395, 303.680],
    ["M8", 109.395, 308.880],
    ["M8", 109.395, 314.080],
    ["M9", 111.280, 308.830],
    ["M9", 116.480, 308.830],
    ["M9", 121.680, 308.830],
    ["M8", 116.395, 303.680],
    ["M8", 116.395, 308.880],
    ["M8", 116.395, 314.080],
    ["M9", 111.280, 315.830],
    ["M9", 116.480, 315.830],
    ["M9", 121.680, 315.830],
    ["M8", 123.395, 303.680],
    ["M8", 123.395, 308.880],
    ["M8", 123.395, 314.080],
    ["M9", 111.280, 401.830],
    ["M9", 116.480, 401.830],
    ["M9", 121.680, 401.830],
    ["M8", 109.395, 402.480],
    ["M8", 109.395, 407.680],
    ["M8", 109.395, 412.880],
    ["M9", 111.280, 408.830],
    ["M9", 116.480, 408.830],
    ["M9", 121.680, 408.830],
    ["M8", 116.395, 402.480],
    ["M8", 116.395, 407.680],
    ["M8", 116.395, 412.880],
    ["M9", 111.280, 415.830],
    ["M9", 116.480, 415.830],
    ["M9", 121.680, 415.830],
    ["M8", 123.395, 402.480],
    ["M8", 123.395, 407.680],
    ["M8", 123.395, 412.880],
    ["M9", 111.280, 501.830],
    ["M9", 116.480, 501.830],
    ["M9", 121.680, 501.830],
    ["M8", 109.395, 506.480],
    ["M8", 109.395, 511.680],
    ["M9", 111.280, 508.830],
    ["M9", 116.480, 508.830],
    ["M9", 121.680, 508.830],
    ["M8", 116.395, 506.480],
    ["M8", 116.395, 511.680],
    ["M9", 111.280, 515.830],
    ["M9", 116.480, 515.830],
    ["M9", 121.680, 515.830],
    ["M8", 123.395, 506.480],
    ["M8", 123.395, 511.680],
    ["M9", 111.280, 601.830],
    ["M9", 116.480, 601.830],
    ["M9", 121.680, 601.830],
    ["M8", 109.395, 605.280],
    ["M8", 109.395, 610.480],
    ["M8", 109.395, 615.680],
    ["M9", 111.280, 608.830],
    ["M9", 116.480, 608.830],
    ["M9", 121.680, 608.830],
    ["M8", 116.395, 605.280],
    ["M8", 116.395, 610.480],
    ["M8", 116.395, 615.680],
    ["M9", 111.280, 615.830],
    ["M9", 116.480, 615.830],
    ["M9", 121.680, 615.830],
    ["M8", 123.395, 605.280],
    ["M8", 123.395, 610.480],
    ["M8", 123.395, 615.680],
    ["M9", 111.280, 701.830],
    ["M9", 116.480, 701.830],
    ["M9", 121.680, 701.830],
    ["M8", 109.395, 704.080],
    ["M8", 109.395, 709.280],
    ["M8", 109.395, 714.480],
    ["M9", 111.280, 708.830],
    ["M9", 116.480, 708.830],
    ["M9", 121.680, 708.830],
    ["M8", 116.395, 704.080],
    ["M8", 116.395, 709.280],
    ["M8", 116.395, 714.480],
    ["M9", 111.280, 715.180],
    ["M9", 116.480, 715.180],
    ["M9", 121.680, 715.180],
    ["M8", 123.395, 704.080],
    ["M8", 123.395, 709.280],
    ["M8", 123.395, 714.480],
    ["M9", 163.280, 51.830],
    ["M9", 168.480, 51.830],
    ["M8", 159.395, 54.080],
    ["M8", 159.395, 59.280],
    ["M8", 159.395, 64.480],
    ["M9", 163.280, 58.830],
    ["M9", 168.480, 58.830],
    ["M8", 166.395, 54.080],
    ["M8", 166.395, 59.280],
    ["M8", 166.395, 64.480],
    ["M9", 163.280, 65.830],
    ["M9", 168.480, 65.830],
    ["M8", 173.395, 54.080],
    ["M8", 173.395, 59.280],
    ["M8", 173.395, 64.480],
    ["M9", 163.280, 151.830],
    ["M9", 168.480, 151.830],
    ["M8", 159.395, 152.880],
    ["M8", 159.395, 158.080],
    ["M8", 159.395, 163.280],
    ["M9", 163.280, 158.830],
    ["M9", 168.480, 158.830],
    ["M8", 166.395, 152.880],
    ["M8", 166.395, 158.080],
    ["M8", 166.395, 163.280],
    ["M9", 163.280, 165.830],
    ["M9", 168.480, 165.830],
    ["M8", 173.395, 152.880],
    ["M8", 173.395, 158.080],
    ["M8", 173.395, 163.280],
    ["M9", 163.280, 251.830],
    ["M9", 168.480, 251.830],
    ["M8", 159.395, 251.680],
    ["M8", 159.395, 256.880],
    ["M8", 159.395, 262.080],
    ["M9", 163.280, 258.830],
    ["M9", 168.480, 258.830],
    ["M8", 166.395, 251.680],
    ["M8", 166.395, 256.880],
    ["M8", 166.395, 262.080],
    ["M9", 163.280, 265.830],
    ["M9", 168.480, 265.830],
    ["M8", 173.395, 251.680],
    ["M8", 173.395, 256.880],
    ["M8", 173.395, 262.080],
    ["M9", 163.280, 351.830],
    ["M9", 168.480, 351.830],
    ["M8", 159.395, 355.680],
    ["M8", 159.395, 360.880],
    ["M9", 163.280, 358.830],
    ["M9", 168.480, 358.830],
    ["M8", 166.395, 355.680],
    ["M8", 166.395, 360.880],
    ["M9", 163.280, 365.830],
    ["M9", 168.480, 365.830],
    ["M8", 173.395, 355.680],
    ["M8", 173.395, 360.880],
    ["M9", 163.280, 451.830],
    ["M9", 168.480, 451.830],
    ["M8", 159.395, 454.480],
    ["M8", 159.395, 459.680],
    ["M8", 159.395, 464.880],
    ["M9", 163.280, 458.830],
    ["M9", 168.480, 458.830],
    ["M8", 166.395, 454.480],
    ["M8", 166.395, 459.680],
    ["M8", 166.395, 464.880],
    ["M9", 163.280, 465.830],
    ["M9", 168.480, 465.830],
    ["M8", 173.395, 454.480],
    ["M8", 173.395, 459.680],
    ["M8", 173.395, 464.880],
    ["M9", 163.280, 551.830],
    ["M9", 168.480, 551.830],
    ["M8", 159.395, 553.280],
    ["M8", 159.395, 558.480],
    ["M8", 159.395, 563.680],
    ["M9", 163.280, 558.830],
    ["M9", 168.480, 558.830],
    ["M8", 166.395, 553.280],
    ["M8", 166.395, 558.480],
    ["M8", 166.395, 563.680],
    ["M9", 163.280, 565.830],
    ["M9", 168.480, 565.830],
    ["M8", 173.395, 553.280],
    ["M8", 173.395, 558.480],
    ["M8", 173.395, 563.680],
    ["M9", 163.280, 651.830],
    ["M9", 168.480, 651.830],
    ["M8", 159.395, 652.080],
    ["M8", 159.395, 657.280],
    ["M8", 159.395, 662.480],
    ["M9", 163.280, 658.830],
    ["M9", 168.480, 658.830],
    ["M8", 166.395, 652.080],
    ["M8", 166.395, 657.280],
    ["M8", 166.395, 662.480],
    ["M9", 163.280, 665.830],
    ["M9", 168.480, 665.830],
    ["M8", 173.395, 652.080],
    ["M8", 173.395, 657.280],
    ["M8", 173.395, 662.480]
]
sources.VSS = [
    ["M9", 9.880, 51.830],
    ["M9", 15.080, 51.830],
    ["M9", 20.280, 51.830],
    ["M8", 9.395, 56.680],
    ["M8", 9.395, 61.880],
    ["M9", 9.880, 58.830],
    ["M9", 15.080, 58.830],
    ["M9", 20.280, 58.830],
    ["M8", 16.395, 56.680],
    ["M8", 16.395, 61.880],
    ["M9", 9.880, 65.830],
    ["M9", 15.080, 65.830],
    ["M9", 20.280, 65.830],
    ["M8", 23.395, 56.680],
    ["M8", 23.395, 61.880],
    ["M9", 9.880, 151.830],
    ["M9", 15.080, 151.830],
    ["M9", 20.280, 151.830],
    ["M8", 9.395, 155.480],
    ["M8", 9.395, 160.680],
    ["M8", 9.395, 165.880],
    ["M9", 9.880, 158.830],
    ["M9", 15.080, 158.830],
    ["M9", 20.280, 158.830],
    ["M8", 16.395, 155.480],
    ["M8", 16.395, 160.680],
    ["M8", 16.395, 165.880],
    ["M9", 9.880, 165.830],
    ["M9", 15.080, 165.830],
    ["M9", 20.280, 165.830],
    ["M8", 23.395, 155.480],
    ["M8", 23.395, 160.680],
    ["M8", 23.395, 165.880],
    ["M9", 9.880, 251.830],
    ["M9", 15.080, 251.830],
    ["M9", 20.280, 251.830],
    ["M8", 9.395, 254.280],
    ["M8", 9.395, 259.480],
    ["M8", 9.395, 264.680],
    ["M9", 9.880, 258.830],
    ["M9", 15.080, 258.830],
    ["M9", 20.280, 258.830],
    ["M8", 16.395, 254.280],
    ["M8", 16.395, 259.480],
    ["M8", 16.395, 264.680],
    ["M9", 9.880, 265.830],
    ["M9", 15.080, 265.830],
    ["M9", 20.280, 265.830],
    ["M8", 23.395, 254.280],
    ["M8", 23.395, 259.480],
    ["M8", 23.395, 264.680],
    ["M9", 9.880, 351.830],
    ["M9", 15.080, 351.830],
    ["M9", 20.280, 351.830],
    ["M8", 9.395, 353.080],
    ["M8", 9.395, 358.280],
    ["M8", 9.395, 363.480],
    ["M9", 9.880, 358.830],
    ["M9", 15.080, 358.830],
    ["M9", 20.280, 358.830],
    ["M8", 16.395, 353.080],
    ["M8", 16.395, 358.280],
    ["M8", 16.395, 363.480],
    ["M9", 9.880, 365.830],
    ["M9", 15.080, 365.830],
    ["M9", 20.280, 365.830],
    ["M8", 23.395, 353.080],
    ["M8", 23.395, 358.280],
    ["M8", 23.395, 363.480],
    ["M9", 9.880, 451.830],
    ["M9", 15.080, 451.830],
    ["M9", 20.280, 451.830],
    ["M8", 9.395, 451.880],
    ["M8", 9.395, 457.080],
    ["M8", 9.395, 462.280],
    ["M9", 9.880, 458.830],
    ["M9", 15.080, 458.830],
    ["M9", 20.280, 458.830],
    ["M8", 16.395, 451.880],
    ["M8", 16.395, 457.080],
    ["M8", 16.395, 462.280],
    ["M9", 9.880, 465.830],
    ["M9", 15.080, 465.830],
    ["M9", 20.280, 465.830],
    ["M8", 23.395, 451.880],
    ["M8", 23.395, 457.080],
    ["M8", 23.395, 462.280],
    ["M9", 9.880, 551.830],
    ["M9", 15.080, 551.830],
    ["M9", 20.280, 551.830],
    ["M8", 9.395, 555.880],
    ["M8", 9.395, 561.080],
    ["M9", 9.880, 558.830],
    ["M9", 15.080, 558.830],
    ["M9", 20.280, 558.830],
    ["M8", 16.395, 555.880],
    ["M8", 16.395, 561.080],
    ["M9", 9.880, 565.830],
    ["M9", 15.080, 565.830],
    ["M9", 20.280, 565.830],
    ["M8", 23.395, 555.880],
    ["M8", 23.395, 561.080],
    ["M9", 9.880, 651.830],
    ["M9", 15.080, 651.830],
    ["M9", 20.280, 651.830],
    ["M8", 9.395, 654.680],
    ["M8", 9.395, 659.880],
    ["M8", 9.395, 665.080],
    ["M9", 9.880, 658.830],
    ["M9", 15.080, 658.830],
    ["M9", 20.280, 658.830],
    ["M8", 16.395, 654.680],
    ["M8", 16.395, 659.880],
    ["M8", 16.395, 665.080],
    ["M9", 9.880, 665.830],
    ["M9", 15.080, 665.830],
    ["M9", 20.280, 665.830],
    ["M8", 23.395, 654.680],
    ["M8", 23.395, 659.880],
    ["M8", 23.395, 665.080],
    ["M9", 61.880, 3.980],
    ["M9", 67.080, 3.980],
    ["M9", 72.280, 3.980],
    ["M8", 59.395, 4.680],
    ["M8", 59.395, 9.880],
    ["M8", 59.395, 15.080],
    ["M9", 61.880, 8.830],
    ["M9", 67.080, 8.830],
    ["M9", 72.280, 8.830],
    ["M8", 66.395, 4.680],
    ["M8", 66.395, 9.880],
    ["M8", 66.395, 15.080],
    ["M9", 61.880, 15.830],
    ["M9", 67.080, 15.830],
    ["M9", 72.280, 15.830],
    ["M8", 73.395, 4.680],
    ["M8", 73.395, 9.880],
    ["M8", 73.395, 15.080],
    ["M9", 61.880, 101.830],
    ["M9", 67.080, 101.830],
    ["M9", 72.280, 101.830],
    ["M8", 59.395, 103.480],
    ["M8", 59.395, 108.680],
    ["M8", 59.395, 113.880],
    ["M9", 61.880, 108.830],
    ["M9", 67.080, 108.830],
    ["M9", 72.280, 108.830],
    ["M8", 66.395, 103.480],
    ["M8", 66.395, 108.680],
    ["M8", 66.395, 113.880],
    ["M9", 61.880, 115.830],
    ["M9", 67.080, 115.830],
    ["M9", 72.280, 115.830],
    ["M8", 73.395, 103.480],
    ["M8", 73.395, 108.680],
    ["M8", 73.395, 113.880],
    ["M9", 61.880, 201.830],
    ["M9", 67.080, 201.830],
    ["M9", 72.280, 201.830],
    ["M8", 59.395, 202.280],
    ["M8", 59.395, 207.480],
    ["M8", 59.395, 212.680],
    ["M9", 61.880, 208.830],
    ["M9", 67.080, 208.830],
    ["M9", 72.280, 208.830],
    ["M8", 66.395, 202.280],
    ["M8", 66.395, 207.480],
    ["M8", 66.395, 212.680],
    ["M9", 61.880, 215.830],
    ["M9", 67.080, 215.830],
    ["M9", 72.280, 215.830],
    ["M8", 73.395, 202.280],
    ["M8", 73.395, 207.480],
    ["M8", 73.395, 212.680],
    ["M9", 61.880, 301.830],
    ["M9", 67.080, 301.830],
    ["M9", 72.280, 301.830],
    ["M8", 59.395, 306.280],
    ["M8", 59.395, 311.480],
    ["M9", 61.880, 308.830],
    ["M9", 67.080, 308.830],
    ["M9", 72.280, 308.830],
    ["M8", 66.395, 306.280],
    ["M8", 66.395, 311.480],
    ["M9", 61.880, 315.830],
    ["M9", 67.080, 315.830],
    ["M9", 72.280, 315.830],
    ["M8", 73.395, 306.280],
    ["M8", 73.395, 311.480],
    ["M9", 61.880, 401.830],
    ["M9", 67.080, 401.830],
    ["M9", 72.280, 401.830],
    ["M8", 59.395, 405.080],
    ["M8", 59.395, 410.280],
    ["M8", 59.395, 415.480],
    ["M9", 61.880, 408.830],
    ["M9", 67.080, 408.830],
    ["M9", 72.280, 408.830],
    ["M8", 66.395, 405.080],
    ["M8", 66.395, 410.280],
    ["M8", 66.395, 415.480],
    ["M9", 61.880, 415.830],
    ["M9", 67.080, 415.830],
    ["M9", 72.280, 415.830],
    ["M8", 73.395, 405.080],
    ["M8", 73.395, 410.280],
    ["M8", 73.395, 415.480],
    ["M9", 61.880, 501.830],
    ["M9", 67.080, 501.830],
    ["M9", 72.280, 501.830],
    ["M8", 59.395, 503.880],
    ["M8", 59.395, 509.080],
    ["M8", 59.395, 514.280],
    ["M9", 61.880, 508.830],
    ["M9", 67.080, 508.830],
    ["M9", 72.280, 508.830],
    ["M8", 66.395, 503.880],
    ["M8", 66.395, 509.080],
    ["M8", 66.395, 514.280],
    ["M9", 61.880, 515.830],
    ["M9", 67.080, 515.830],
    ["M9", 72.280, 515.830],
    ["M8", 73.395, 503.880],
    ["M8", 73.395, 509.080],
    ["M8", 73.395, 514.280],
    ["M9", 61.880, 601.830],
    ["M9", 67.080, 601.830],
    ["M9", 72.280, 601.830],
    ["M8", 59.395, 602.680],
    ["M8", 59.395, 607.880],
    ["M8", 59.395, 613.080],
    ["M9", 61.880, 608.830],
    ["M9", 67.080, 608.830],
    ["M9", 72.280, 608.830],
    ["M8", 66.395, 602.680],
    ["M8", 66.395, 607.880],
    ["M8", 66.395, 613.080],
    ["M9", 61.880, 615.830],
    ["M9", 67.080, 615.830],
    ["M9", 72.280, 615.830],
    ["M8", 73.395, 602.680],
    ["M8", 73.395, 607.880],
    ["M8", 73.395, 613.080],
    ["M9", 61.880, 701.830],
    ["M9", 67.080, 701.830],
    ["M9", 72.280, 701.830],
    ["M8", 59.395, 706.680],
    ["M8", 59.395, 711.880],
    ["M9", 61.880, 708.830],
    ["M9", 67.080, 708.830],
    ["M9", 72.280, 708.830],
    ["M8", 66.395, 706.680],
    ["M8", 66.395, 711.880],
    ["M9", 61.880, 712.580],
    ["M9", 67.080, 712.580],
    ["M9", 72.280, 712.580],
    ["M8", 73.395, 706.680],
    ["M8", 73.395, 711.880],
    ["M9", 113.880, 51.830],
    ["M9", 119.080, 51.830],
    ["M8", 109.395, 56.680],
    ["M8", 109.395, 61.880],
    ["M9", 113.880, 58.830],
    ["M9", 119.080, 58.830],
    ["M8", 116.395, 56.680],
    ["M8", 116.395, 61.880],
    ["M9", 113.880, 65.830],
    ["M9", 119.080, 65.830],
    ["M8", 123.395, 56.680],
    ["M8", 123.395, 61.880],
    ["M9", 113.880, 151.830],
    ["M9", 119.080, 151.830],
    ["M8", 109.395, 155.480],
    ["M8", 109.395, 160.680],
    ["M8", 109.395, 165.880],
    ["M9", 113.880, 158.830],
    ["M9", 119.080, 158.830],
    ["M8", 116.395, 155.480],
    ["M8", 116.395, 160.680],
    ["M8", 116.395, 165.880],
    ["M9", 113.880, 165.830],
    ["M9", 119.080, 165.830],
    ["M8", 123.395, 155.480],
    ["M8", 123.395, 160.680],
    ["M8", 123.395, 165.880],
    ["M9", 113.880, 251.830],
    ["M9", 119.080, 251.830],
    ["M8", 109.395, 254.280],
    ["M8", 109.395, 259.480],
    ["M8", 109.395, 264.680],
    ["M9", 113.880, 258.830],
    ["M9", 119.080, 258.830],
    ["M8", 116.395, 254.280],
    ["M8", 116.395, 259.480],
    ["M8", 116.395, 264.680],
    ["M9", 113.880, 265.830],
    ["M9", 119.080, 265.830],
    ["M8", 123.395, 254.280],
    ["M8", 123.395, 259.480],
    ["M8", 123.395, 264.680],
    ["M9", 113.880, 351.830],
    ["M9", 119.080, 351.830],
    ["M8", 109.395, 353.080],
    ["M8", 109.395, 358.280],
    ["M8", 109.395, 363.480],
    ["M9", 113.880, 358.830],
    ["M9", 119.080, 358.830],
    ["M8", 116.395, 353.080],
    ["M8", 116.395, 358.280],
    ["M8", 116.395, 363.480],
    ["M9", 113.880, 365.830],
    ["M9", 119.080, 365.830],
    ["M8", 123.395, 353.080],
    ["M8", 123.395, 358.280],
    ["M8", 123.395, 363.480],
    ["M9", 113.880, 451.830],
    ["M9", 119.080, 451.830],
    ["M8", 109.395, 451.880],
    ["M8", 109.395, 457.080],
    ["M8", 109.395, 462.280],
    ["M9", 113.880, 458.830],
    ["M9", 119.080, 458.830],
    ["M8", 116.395, 451.880],
    ["M8", 116.395, 457.080],
    ["M8", 116.395, 462.280],
    ["M9", 113.880, 465.830],
    ["M9", 119.080, 465.830],
    ["M8", 123.395, 451.880],
    ["M8", 123.395, 457.080],
    ["M8", 123.395, 462.280],
    ["M9", 113.880, 551.830],
    ["M9", 119.080, 551.830],
    ["M8", 109.395, 555.880],
    ["M8", 109.395, 561.080],
    ["M9", 113.880, 558.830],
    ["M9", 119.080, 558.830],
    ["M8", 116.395, 555.880],
    ["M8", 116.395, 561.080],
    ["M9", 113.880, 565.830],
    ["M9", 119.080, 565.830],
    ["M8", 123.395, 555.880],
    ["M8", 123.395, 561.080],
    ["M9", 113.880, 651.830],
    ["M9", 119.080, 651.830],
    ["M8", 109.395, 654.680],
    ["M8", 109.395, 659.880],
    ["M8", 109.395, 665.080],
    ["M9", 113.880, 658.830],
    ["M9", 119.080, 658.830],
    ["M8", 116.395, 654.680],
    ["M8", 116.395, 659.880],
    ["M8", 116.395, 665.080],
    ["M9", 113.880, 665.830],
    ["M9", 119.080, 665.830],
    ["M8", 123.395, 654.680],
    ["M8", 123.395, 659.880],
    ["M8", 123.395, 665.080],
    ["M9", 160.680, 3.980],
    ["M9", 165.880, 3.980],
    ["M9", 171.080, 3.980],
    ["M8", 159.395, 4.680],
    ["M8", 159.395, 9.880],
    ["M8", 159.395, 15.080],
    ["M9", 160.680, 8.830],
    ["M9", 165.880, 8.830],
    ["M9", 171.080, 8.830],
    ["M8", 166.395, 4.680],
    ["M8", 166.395, 9.880],
    ["M8", 166.395, 15.080],
    ["M9", 160.680, 15.830],
    ["M9", 165.880, 15.830],
    ["M9", 171.080, 15.830],
    ["M8", 173.395, 4.680],
    ["M8", 173.395, 9.880],
    ["M8", 173.395, 15.080],
    ["M9", 160.680, 101.830],
    ["M9", 165.880, 101.830],
    ["M9", 171.080, 101.830],
    ["M8", 159.395, 103.480],
    ["M8", 159.395, 108.680],
    ["M8", 159.395, 113.880],
    ["M9", 160.680, 108.830],
    ["M9", 165.880, 108.830],
    ["M9", 171.080, 108.830],
    ["M8", 166.395, 103.480],
    ["M8", 166.395, 108.680],
    ["M8", 166.395, 113.880],
    ["M9", 160.680, 115.830],
    ["M9", 165.880, 115.830],
    ["M9", 171.080, 115.830],
    ["M8", 173.395, 103.480],
    ["M8", 173.395, 108.680],
    ["M8", 173.395, 113.880],
    ["M9", 160.680, 201.830],
    ["M9", 165.880, 201.830],
    ["M9", 171.080, 201.830],
    ["M8", 159.395, 202.280],
    ["M8", 159.395, 207.480],
    ["M8", 159.395, 212.680],
    ["M9", 160.680, 208.830],
    ["M9", 165.880, 208.830],
    ["M9", 171.080, 208.830],
    ["M8", 166.395, 202.280],
    ["M8", 166.395, 207.480],
    ["M8", 166.395, 212.680],
    ["M9", 160.680, 215.830],
    ["M9", 165.880, 215.830],
    ["M9", 171.080, 215.830],
    ["M8", 173.395, 202.280],
    ["M8", 173.395, 207.480],
    ["M8", 173.395, 212.680],
    ["M9", 160.680, 301.830],
    ["M9", 165.880, 301.830],
    ["M9", 171.080, 301.830],
    ["M8", 159.395, 306.280],
    ["M8", 159.395, 311.480],
    ["M9", 160.680, 308.830],
    ["M9", 165.880, 308.830],
    ["M9", 171.080, 308.830],
    ["M8", 166.395, 306.280],
    ["M8", 166.395, 311.480],
    ["M9", 160.680, 315.830],
    ["M9", 165.880, 315.830],
    ["M9", 171.080, 315.830],
    ["M8", 173.395, 306.280],
    ["M8", 173.395, 311.480],
    ["M9", 160.680, 401.830],
    ["M9", 165.880, 401.830],
    ["M9", 171.080, 401.830],
    ["M8", 159.395, 405.080],
    ["M8", 159.395, 410.280],
    ["M8", 159.395, 415.480],
    ["M9", 160.680, 408.830],
    ["M9", 165.880, 408.830],
    ["M9", 171.080, 408.830],
    ["M8", 166.395, 405.080],
    ["M8", 166.395, 410.280],
    ["M8", 166.395, 415.480],
    ["M9", 160.680, 415.830],
    ["M9", 165.880, 415.830],
    ["M9", 171.080, 415.830],
    ["M8", 173.395, 405.080],
    ["M8", 173.395, 410.280],
    ["M8", 173.395, 415.480],
    ["M9", 160.680, 501.830],
    ["M9", 165.880, 501.830],
    ["M9", 171.080, 501.830],
    ["M8", 159.395, 503.880],
    ["M8", 159.395, 509.080],
    ["M8", 159.395, 514.280],
    ["M9", 160.680, 508.830],
    ["M9", 165.880, 508.830],
    ["M9", 171.080, 508.830],
    ["M8", 166.395, 503.880],
    ["M8", 166.395, 509.080],
    ["M8", 166.395, 514.280],
    ["M9", 160.680, 515.830],
    ["M9", 165.880, 515.830],
    ["M9", 171.080, 515.830],
    ["M8", 173.395, 503.880],
    ["M8", 173.395, 509.080],
    ["M8", 173.395, 514.280],
    ["M9", 160.680, 601.830],
    ["M9", 165.880, 601.830],
    ["M9", 171.080, 601.830],
    ["M8", 159.395, 602.680],
    ["M8", 159.395, 607.880],
    ["M8", 159.395, 613.080],
    ["M9", 160.680, 608.830],
    ["M9", 165.880, 608.830],
    ["M9", 171.080, 608.830],
    ["M8", 166.395, 602.680],
    ["M8", 166.395, 607.880],
    ["M8", 166.395, 613.080],
    ["M9", 160.680, 615.830],
    ["M9", 165.880, 615.830],
    ["M9", 171.080, 615.830],
    ["M8", 173.395, 602.680],
    ["M8", 173.395, 607.880],
    ["M8", 173.395, 613.080],
    ["M9", 160.680, 701.830],
    ["M9", 165.880, 701.830],
    ["M9", 171.080, 701.830],
    ["M8", 159.395, 706.680],
    ["M8", 159.395, 711.880],
    ["M9", 160.680, 708.830],
    ["M9", 165.880, 708.830],
    ["M9", 171.080, 708.830],
    ["M8", 166.395, 706.680],
    ["M8", 166.395, 711.880],
    ["M9", 160.680, 712.580],
    ["M9", 165.880, 712.580],
    ["M9", 171.080, 712.580],
    ["M8", 173.395, 706.680],
    ["M8", 173.395, 711.880]
]
