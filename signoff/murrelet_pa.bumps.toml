# bump plan of murrelet_pa, written by flow/murrelet_pa/bumps.py from 3_place.odb
# 9 x 6 bumps per rail, pitch 44.891 x 44.891 um, 16 um pads, points every 4 um on the M9 straps
[power]
sources.VDD = [["M9", 8.640, 3.223], ["M9", 8.640, 7.223], ["M9", 8.640, 11.223], ["M9", 8.640, 15.223], ["M9", 8.640, 19.223], ["M9", 8.640, 48.113], ["M9", 8.640, 52.113], ["M9", 8.640, 56.113], ["M9", 8.640, 60.113], ["M9", 8.640, 64.113], ["M9", 8.640, 93.004], ["M9", 8.640, 97.004], ["M9", 8.640, 101.004], ["M9", 8.640, 105.004], ["M9", 8.640, 109.004], ["M9", 8.640, 137.895], ["M9", 8.640, 141.895], ["M9", 8.640, 145.895], ["M9", 8.640, 149.895], ["M9", 8.640, 153.895], ["M9", 8.640, 182.785], ["M9", 8.640, 186.785], ["M9", 8.640, 190.785], ["M9", 8.640, 194.785], ["M9", 8.640, 198.785], ["M9", 8.640, 227.676], ["M9", 8.640, 231.676], ["M9", 8.640, 235.676], ["M9", 8.640, 239.676], ["M9", 8.640, 243.676], ["M9", 62.640, 3.223], ["M9", 62.640, 7.223], ["M9", 62.640, 11.223], ["M9", 62.640, 15.223], ["M9", 62.640, 19.223], ["M9", 51.840, 3.223], ["M9", 51.840, 7.223], ["M9", 51.840, 11.223], ["M9", 51.840, 15.223], ["M9", 51.840, 19.223], ["M9", 62.640, 48.113], ["M9", 62.640, 52.113], ["M9", 62.640, 56.113], ["M9", 62.640, 60.113], ["M9", 62.640, 64.113], ["M9", 51.840, 48.113], ["M9", 51.840, 52.113], ["M9", 51.840, 56.113], ["M9", 51.840, 60.113], ["M9", 51.840, 64.113], ["M9", 62.640, 93.004], ["M9", 62.640, 97.004], ["M9", 62.640, 101.004], ["M9", 62.640, 105.004], ["M9", 62.640, 109.004], ["M9", 51.840, 93.004], ["M9", 51.840, 97.004], ["M9", 51.840, 101.004], ["M9", 51.840, 105.004], ["M9", 51.840, 109.004], ["M9", 62.640, 137.895], ["M9", 62.640, 141.895], ["M9", 62.640, 145.895], ["M9", 62.640, 149.895], ["M9", 62.640, 153.895], ["M9", 51.840, 137.895], ["M9", 51.840, 141.895], ["M9", 51.840, 145.895], ["M9", 51.840, 149.895], ["M9", 51.840, 153.895], ["M9", 62.640, 182.785], ["M9", 62.640, 186.785], ["M9", 62.640, 190.785], ["M9", 62.640, 194.785], ["M9", 62.640, 198.785], ["M9", 51.840, 182.785], ["M9", 51.840, 186.785], ["M9", 51.840, 190.785], ["M9", 51.840, 194.785], ["M9", 51.840, 198.785], ["M9", 62.640, 227.676], ["M9", 62.640, 231.676], ["M9", 62.640, 235.676], ["M9", 62.640, 239.676], ["M9", 62.640, 243.676], ["M9", 51.840, 227.676], ["M9", 51.840, 231.676], ["M9", 51.840, 235.676], ["M9", 51.840, 239.676], ["M9", 51.840, 243.676], ["M9", 105.840, 3.223], ["M9", 105.840, 7.223], ["M9", 105.840, 11.223], ["M9", 105.840, 15.223], ["M9", 105.840, 19.223], ["M9", 95.040, 3.223], ["M9", 95.040, 7.223], ["M9", 95.040, 11.223], ["M9", 95.040, 15.223], ["M9", 95.040, 19.223], ["M9", 105.840, 48.113], ["M9", 105.840, 52.113], ["M9", 105.840, 56.113], ["M9", 105.840, 60.113], ["M9", 105.840, 64.113], ["M9", 95.040, 48.113], ["M9", 95.040, 52.113], ["M9", 95.040, 56.113], ["M9", 95.040, 60.113], ["M9", 95.040, 64.113], ["M9", 105.840, 93.004], ["M9", 105.840, 97.004], ["M9", 105.840, 101.004], ["M9", 105.840, 105.004], ["M9", 105.840, 109.004], ["M9", 95.040, 93.004], ["M9", 95.040, 97.004], ["M9", 95.040, 101.004], ["M9", 95.040, 105.004], ["M9", 95.040, 109.004], ["M9", 105.840, 137.895], ["M9", 105.840, 141.895], ["M9", 105.840, 145.895], ["M9", 105.840, 149.895], ["M9", 105.840, 153.895], ["M9", 95.040, 137.895], ["M9", 95.040, 141.895], ["M9", 95.040, 145.895], ["M9", 95.040, 149.895], ["M9", 95.040, 153.895], ["M9", 105.840, 182.785], ["M9", 105.840, 186.785], ["M9", 105.840, 190.785], ["M9", 105.840, 194.785], ["M9", 105.840, 198.785], ["M9", 95.040, 182.785], ["M9", 95.040, 186.785], ["M9", 95.040, 190.785], ["M9", 95.040, 194.785], ["M9", 95.040, 198.785], ["M9", 105.840, 227.676], ["M9", 105.840, 231.676], ["M9", 105.840, 235.676], ["M9", 105.840, 239.676], ["M9", 105.840, 243.676], ["M9", 95.040, 227.676], ["M9", 95.040, 231.676], ["M9", 95.040, 235.676], ["M9", 95.040, 239.676], ["M9", 95.040, 243.676], ["M9", 149.040, 3.223], ["M9", 149.040, 7.223], ["M9", 149.040, 11.223], ["M9", 149.040, 15.223], ["M9", 149.040, 19.223], ["M9", 138.240, 3.223], ["M9", 138.240, 7.223], ["M9", 138.240, 11.223], ["M9", 138.240, 15.223], ["M9", 138.240, 19.223], ["M9", 149.040, 48.113], ["M9", 149.040, 52.113], ["M9", 149.040, 56.113], ["M9", 149.040, 60.113], ["M9", 149.040, 64.113], ["M9", 138.240, 48.113], ["M9", 138.240, 52.113], ["M9", 138.240, 56.113], ["M9", 138.240, 60.113], ["M9", 138.240, 64.113], ["M9", 149.040, 93.004], ["M9", 149.040, 97.004], ["M9", 149.040, 101.004], ["M9", 149.040, 105.004], ["M9", 149.040, 109.004], ["M9", 138.240, 93.004], ["M9", 138.240, 97.004], ["M9", 138.240, 101.004], ["M9", 138.240, 105.004], ["M9", 138.240, 109.004], ["M9", 149.040, 137.895], ["M9", 149.040, 141.895], ["M9", 149.040, 145.895], ["M9", 149.040, 149.895], ["M9", 149.040, 153.895], ["M9", 138.240, 137.895], ["M9", 138.240, 141.895], ["M9", 138.240, 145.895], ["M9", 138.240, 149.895], ["M9", 138.240, 153.895], ["M9", 149.040, 182.785], ["M9", 149.040, 186.785], ["M9", 149.040, 190.785], ["M9", 149.040, 194.785], ["M9", 149.040, 198.785], ["M9", 138.240, 182.785], ["M9", 138.240, 186.785], ["M9", 138.240, 190.785], ["M9", 138.240, 194.785], ["M9", 138.240, 198.785], ["M9", 149.040, 227.676], ["M9", 149.040, 231.676], ["M9", 149.040, 235.676], ["M9", 149.040, 239.676], ["M9", 149.040, 243.676], ["M9", 138.240, 227.676], ["M9", 138.240, 231.676], ["M9", 138.240, 235.676], ["M9", 138.240, 239.676], ["M9", 138.240, 243.676], ["M9", 192.240, 3.223], ["M9", 192.240, 7.223], ["M9", 192.240, 11.223], ["M9", 192.240, 15.223], ["M9", 192.240, 19.223], ["M9", 192.240, 48.113], ["M9", 192.240, 52.113], ["M9", 192.240, 56.113], ["M9", 192.240, 60.113], ["M9", 192.240, 64.113], ["M9", 192.240, 93.004], ["M9", 192.240, 97.004], ["M9", 192.240, 101.004], ["M9", 192.240, 105.004], ["M9", 192.240, 109.004], ["M9", 192.240, 137.895], ["M9", 192.240, 141.895], ["M9", 192.240, 145.895], ["M9", 192.240, 149.895], ["M9", 192.240, 153.895], ["M9", 192.240, 182.785], ["M9", 192.240, 186.785], ["M9", 192.240, 190.785], ["M9", 192.240, 194.785], ["M9", 192.240, 198.785], ["M9", 192.240, 227.676], ["M9", 192.240, 231.676], ["M9", 192.240, 235.676], ["M9", 192.240, 239.676], ["M9", 192.240, 243.676], ["M9", 235.440, 3.223], ["M9", 235.440, 7.223], ["M9", 235.440, 11.223], ["M9", 235.440, 15.223], ["M9", 235.440, 19.223], ["M9", 235.440, 48.113], ["M9", 235.440, 52.113], ["M9", 235.440, 56.113], ["M9", 235.440, 60.113], ["M9", 235.440, 64.113], ["M9", 235.440, 93.004], ["M9", 235.440, 97.004], ["M9", 235.440, 101.004], ["M9", 235.440, 105.004], ["M9", 235.440, 109.004], ["M9", 235.440, 137.895], ["M9", 235.440, 141.895], ["M9", 235.440, 145.895], ["M9", 235.440, 149.895], ["M9", 235.440, 153.895], ["M9", 235.440, 182.785], ["M9", 235.440, 186.785], ["M9", 235.440, 190.785], ["M9", 235.440, 194.785], ["M9", 235.440, 198.785], ["M9", 235.440, 227.676], ["M9", 235.440, 231.676], ["M9", 235.440, 235.676], ["M9", 235.440, 239.676], ["M9", 235.440, 243.676], ["M9", 278.640, 3.223], ["M9", 278.640, 7.223], ["M9", 278.640, 11.223], ["M9", 278.640, 15.223], ["M9", 278.640, 19.223], ["M9", 278.640, 48.113], ["M9", 278.640, 52.113], ["M9", 278.640, 56.113], ["M9", 278.640, 60.113], ["M9", 278.640, 64.113], ["M9", 278.640, 93.004], ["M9", 278.640, 97.004], ["M9", 278.640, 101.004], ["M9", 278.640, 105.004], ["M9", 278.640, 109.004], ["M9", 278.640, 137.895], ["M9", 278.640, 141.895], ["M9", 278.640, 145.895], ["M9", 278.640, 149.895], ["M9", 278.640, 153.895], ["M9", 278.640, 182.785], ["M9", 278.640, 186.785], ["M9", 278.640, 190.785], ["M9", 278.640, 194.785], ["M9", 278.640, 198.785], ["M9", 278.640, 227.676], ["M9", 278.640, 231.676], ["M9", 278.640, 235.676], ["M9", 278.640, 239.676], ["M9", 278.640, 243.676], ["M9", 332.640, 3.223], ["M9", 332.640, 7.223], ["M9", 332.640, 11.223], ["M9", 332.640, 15.223], ["M9", 332.640, 19.223], ["M9", 321.840, 3.223], ["M9", 321.840, 7.223], ["M9", 321.840, 11.223], ["M9", 321.840, 15.223], ["M9", 321.840, 19.223], ["M9", 332.640, 48.113], ["M9", 332.640, 52.113], ["M9", 332.640, 56.113], ["M9", 332.640, 60.113], ["M9", 332.640, 64.113], ["M9", 321.840, 48.113], ["M9", 321.840, 52.113], ["M9", 321.840, 56.113], ["M9", 321.840, 60.113], ["M9", 321.840, 64.113], ["M9", 332.640, 93.004], ["M9", 332.640, 97.004], ["M9", 332.640, 101.004], ["M9", 332.640, 105.004], ["M9", 332.640, 109.004], ["M9", 321.840, 93.004], ["M9", 321.840, 97.004], ["M9", 321.840, 101.004], ["M9", 321.840, 105.004], ["M9", 321.840, 109.004], ["M9", 332.640, 137.895], ["M9", 332.640, 141.895], ["M9", 332.640, 145.895], ["M9", 332.640, 149.895], ["M9", 332.640, 153.895], ["M9", 321.840, 137.895], ["M9", 321.840, 141.895], ["M9", 321.840, 145.895], ["M9", 321.840, 149.895], ["M9", 321.840, 153.895], ["M9", 332.640, 182.785], ["M9", 332.640, 186.785], ["M9", 332.640, 190.785], ["M9", 332.640, 194.785], ["M9", 332.640, 198.785], ["M9", 321.840, 182.785], ["M9", 321.840, 186.785], ["M9", 321.840, 190.785], ["M9", 321.840, 194.785], ["M9", 321.840, 198.785], ["M9", 332.640, 227.676], ["M9", 332.640, 231.676], ["M9", 332.640, 235.676], ["M9", 332.640, 239.676], ["M9", 332.640, 243.676], ["M9", 321.840, 227.676], ["M9", 321.840, 231.676], ["M9", 321.840, 235.676], ["M9", 321.840, 239.676], ["M9", 321.840, 243.676], ["M9", 375.840, 3.223], ["M9", 375.840, 7.223], ["M9", 375.840, 11.223], ["M9", 375.840, 15.223], ["M9", 375.840, 19.223], ["M9", 365.040, 3.223], ["M9", 365.040, 7.223], ["M9", 365.040, 11.223], ["M9", 365.040, 15.223], ["M9", 365.040, 19.223], ["M9", 375.840, 48.113], ["M9", 375.840, 52.113], ["M9", 375.840, 56.113], ["M9", 375.840, 60.113], ["M9", 375.840, 64.113], ["M9", 365.040, 48.113], ["M9", 365.040, 52.113], ["M9", 365.040, 56.113], ["M9", 365.040, 60.113], ["M9", 365.040, 64.113], ["M9", 375.840, 93.004], ["M9", 375.840, 97.004], ["M9", 375.840, 101.004], ["M9", 375.840, 105.004], ["M9", 375.840, 109.004], ["M9", 365.040, 93.004], ["M9", 365.040, 97.004], ["M9", 365.040, 101.004], ["M9", 365.040, 105.004], ["M9", 365.040, 109.004], ["M9", 375.840, 137.895], ["M9", 375.840, 141.895], ["M9", 375.840, 145.895], ["M9", 375.840, 149.895], ["M9", 375.840, 153.895], ["M9", 365.040, 137.895], ["M9", 365.040, 141.895], ["M9", 365.040, 145.895], ["M9", 365.040, 149.895], ["M9", 365.040, 153.895], ["M9", 375.840, 182.785], ["M9", 375.840, 186.785], ["M9", 375.840, 190.785], ["M9", 375.840, 194.785], ["M9", 375.840, 198.785], ["M9", 365.040, 182.785], ["M9", 365.040, 186.785], ["M9", 365.040, 190.785], ["M9", 365.040, 194.785], ["M9", 365.040, 198.785], ["M9", 375.840, 227.676], ["M9", 375.840, 231.676], ["M9", 375.840, 235.676], ["M9", 375.840, 239.676], ["M9", 375.840, 243.676], ["M9", 365.040, 227.676], ["M9", 365.040, 231.676], ["M9", 365.040, 235.676], ["M9", 365.040, 239.676], ["M9", 365.040, 243.676]]
sources.VSS = [["M9", 35.640, 25.668], ["M9", 35.640, 29.668], ["M9", 35.640, 33.668], ["M9", 35.640, 37.668], ["M9", 35.640, 41.668], ["M9", 35.640, 70.559], ["M9", 35.640, 74.559], ["M9", 35.640, 78.559], ["M9", 35.640, 82.559], ["M9", 35.640, 86.559], ["M9", 35.640, 115.449], ["M9", 35.640, 119.449], ["M9", 35.640, 123.449], ["M9", 35.640, 127.449], ["M9", 35.640, 131.449], ["M9", 35.640, 160.340], ["M9", 35.640, 164.340], ["M9", 35.640, 168.340], ["M9", 35.640, 172.340], ["M9", 35.640, 176.340], ["M9", 35.640, 205.231], ["M9", 35.640, 209.231], ["M9", 35.640, 213.231], ["M9", 35.640, 217.231], ["M9", 35.640, 221.231], ["M9", 35.640, 250.121], ["M9", 35.640, 254.121], ["M9", 35.640, 258.121], ["M9", 35.640, 262.121], ["M9", 35.640, 266.121], ["M9", 78.840, 25.668], ["M9", 78.840, 29.668], ["M9", 78.840, 33.668], ["M9", 78.840, 37.668], ["M9", 78.840, 41.668], ["M9", 78.840, 70.559], ["M9", 78.840, 74.559], ["M9", 78.840, 78.559], ["M9", 78.840, 82.559], ["M9", 78.840, 86.559], ["M9", 78.840, 115.449], ["M9", 78.840, 119.449], ["M9", 78.840, 123.449], ["M9", 78.840, 127.449], ["M9", 78.840, 131.449], ["M9", 78.840, 160.340], ["M9", 78.840, 164.340], ["M9", 78.840, 168.340], ["M9", 78.840, 172.340], ["M9", 78.840, 176.340], ["M9", 78.840, 205.231], ["M9", 78.840, 209.231], ["M9", 78.840, 213.231], ["M9", 78.840, 217.231], ["M9", 78.840, 221.231], ["M9", 78.840, 250.121], ["M9", 78.840, 254.121], ["M9", 78.840, 258.121], ["M9", 78.840, 262.121], ["M9", 78.840, 266.121], ["M9", 122.040, 25.668], ["M9", 122.040, 29.668], ["M9", 122.040, 33.668], ["M9", 122.040, 37.668], ["M9", 122.040, 41.668], ["M9", 122.040, 70.559], ["M9", 122.040, 74.559], ["M9", 122.040, 78.559], ["M9", 122.040, 82.559], ["M9", 122.040, 86.559], ["M9", 122.040, 115.449], ["M9", 122.040, 119.449], ["M9", 122.040, 123.449], ["M9", 122.040, 127.449], ["M9", 122.040, 131.449], ["M9", 122.040, 160.340], ["M9", 122.040, 164.340], ["M9", 122.040, 168.340], ["M9", 122.040, 172.340], ["M9", 122.040, 176.340], ["M9", 122.040, 205.231], ["M9", 122.040, 209.231], ["M9", 122.040, 213.231], ["M9", 122.040, 217.231], ["M9", 122.040, 221.231], ["M9", 122.040, 250.121], ["M9", 122.040, 254.121], ["M9", 122.040, 258.121], ["M9", 122.040, 262.121], ["M9", 122.040, 266.121], ["M9", 176.040, 25.668], ["M9", 176.040, 29.668], ["M9", 176.040, 33.668], ["M9", 176.040, 37.668], ["M9", 176.040, 41.668], ["M9", 165.240, 25.668], ["M9", 165.240, 29.668], ["M9", 165.240, 33.668], ["M9", 165.240, 37.668], ["M9", 165.240, 41.668], ["M9", 176.040, 70.559], ["M9", 176.040, 74.559], ["M9", 176.040, 78.559], ["M9", 176.040, 82.559], ["M9", 176.040, 86.559], ["M9", 165.240, 70.559], ["M9", 165.240, 74.559], ["M9", 165.240, 78.559], ["M9", 165.240, 82.559], ["M9", 165.240, 86.559], ["M9", 176.040, 115.449], ["M9", 176.040, 119.449], ["M9", 176.040, 123.449], ["M9", 176.040, 127.449], ["M9", 176.040, 131.449], ["M9", 165.240, 115.449], ["M9", 165.240, 119.449], ["M9", 165.240, 123.449], ["M9", 165.240, 127.449], ["M9", 165.240, 131.449], ["M9", 176.040, 160.340], ["M9", 176.040, 164.340], ["M9", 176.040, 168.340], ["M9", 176.040, 172.340], ["M9", 176.040, 176.340], ["M9", 165.240, 160.340], ["M9", 165.240, 164.340], ["M9", 165.240, 168.340], ["M9", 165.240, 172.340], ["M9", 165.240, 176.340], ["M9", 176.040, 205.231], ["M9", 176.040, 209.231], ["M9", 176.040, 213.231], ["M9", 176.040, 217.231], ["M9", 176.040, 221.231], ["M9", 165.240, 205.231], ["M9", 165.240, 209.231], ["M9", 165.240, 213.231], ["M9", 165.240, 217.231], ["M9", 165.240, 221.231], ["M9", 176.040, 250.121], ["M9", 176.040, 254.121], ["M9", 176.040, 258.121], ["M9", 176.040, 262.121], ["M9", 176.040, 266.121], ["M9", 165.240, 250.121], ["M9", 165.240, 254.121], ["M9", 165.240, 258.121], ["M9", 165.240, 262.121], ["M9", 165.240, 266.121], ["M9", 219.240, 25.668], ["M9", 219.240, 29.668], ["M9", 219.240, 33.668], ["M9", 219.240, 37.668], ["M9", 219.240, 41.668], ["M9", 208.440, 25.668], ["M9", 208.440, 29.668], ["M9", 208.440, 33.668], ["M9", 208.440, 37.668], ["M9", 208.440, 41.668], ["M9", 219.240, 70.559], ["M9", 219.240, 74.559], ["M9", 219.240, 78.559], ["M9", 219.240, 82.559], ["M9", 219.240, 86.559], ["M9", 208.440, 70.559], ["M9", 208.440, 74.559], ["M9", 208.440, 78.559], ["M9", 208.440, 82.559], ["M9", 208.440, 86.559], ["M9", 219.240, 115.449], ["M9", 219.240, 119.449], ["M9", 219.240, 123.449], ["M9", 219.240, 127.449], ["M9", 219.240, 131.449], ["M9", 208.440, 115.449], ["M9", 208.440, 119.449], ["M9", 208.440, 123.449], ["M9", 208.440, 127.449], ["M9", 208.440, 131.449], ["M9", 219.240, 160.340], ["M9", 219.240, 164.340], ["M9", 219.240, 168.340], ["M9", 219.240, 172.340], ["M9", 219.240, 176.340], ["M9", 208.440, 160.340], ["M9", 208.440, 164.340], ["M9", 208.440, 168.340], ["M9", 208.440, 172.340], ["M9", 208.440, 176.340], ["M9", 219.240, 205.231], ["M9", 219.240, 209.231], ["M9", 219.240, 213.231], ["M9", 219.240, 217.231], ["M9", 219.240, 221.231], ["M9", 208.440, 205.231], ["M9", 208.440, 209.231], ["M9", 208.440, 213.231], ["M9", 208.440, 217.231], ["M9", 208.440, 221.231], ["M9", 219.240, 250.121], ["M9", 219.240, 254.121], ["M9", 219.240, 258.121], ["M9", 219.240, 262.121], ["M9", 219.240, 266.121], ["M9", 208.440, 250.121], ["M9", 208.440, 254.121], ["M9", 208.440, 258.121], ["M9", 208.440, 262.121], ["M9", 208.440, 266.121], ["M9", 262.440, 25.668], ["M9", 262.440, 29.668], ["M9", 262.440, 33.668], ["M9", 262.440, 37.668], ["M9", 262.440, 41.668], ["M9", 251.640, 25.668], ["M9", 251.640, 29.668], ["M9", 251.640, 33.668], ["M9", 251.640, 37.668], ["M9", 251.640, 41.668], ["M9", 262.440, 70.559], ["M9", 262.440, 74.559], ["M9", 262.440, 78.559], ["M9", 262.440, 82.559], ["M9", 262.440, 86.559], ["M9", 251.640, 70.559], ["M9", 251.640, 74.559], ["M9", 251.640, 78.559], ["M9", 251.640, 82.559], ["M9", 251.640, 86.559], ["M9", 262.440, 115.449], ["M9", 262.440, 119.449], ["M9", 262.440, 123.449], ["M9", 262.440, 127.449], ["M9", 262.440, 131.449], ["M9", 251.640, 115.449], ["M9", 251.640, 119.449], ["M9", 251.640, 123.449], ["M9", 251.640, 127.449], ["M9", 251.640, 131.449], ["M9", 262.440, 160.340], ["M9", 262.440, 164.340], ["M9", 262.440, 168.340], ["M9", 262.440, 172.340], ["M9", 262.440, 176.340], ["M9", 251.640, 160.340], ["M9", 251.640, 164.340], ["M9", 251.640, 168.340], ["M9", 251.640, 172.340], ["M9", 251.640, 176.340], ["M9", 262.440, 205.231], ["M9", 262.440, 209.231], ["M9", 262.440, 213.231], ["M9", 262.440, 217.231], ["M9", 262.440, 221.231], ["M9", 251.640, 205.231], ["M9", 251.640, 209.231], ["M9", 251.640, 213.231], ["M9", 251.640, 217.231], ["M9", 251.640, 221.231], ["M9", 262.440, 250.121], ["M9", 262.440, 254.121], ["M9", 262.440, 258.121], ["M9", 262.440, 262.121], ["M9", 262.440, 266.121], ["M9", 251.640, 250.121], ["M9", 251.640, 254.121], ["M9", 251.640, 258.121], ["M9", 251.640, 262.121], ["M9", 251.640, 266.121], ["M9", 305.640, 25.668], ["M9", 305.640, 29.668], ["M9", 305.640, 33.668], ["M9", 305.640, 37.668], ["M9", 305.640, 41.668], ["M9", 305.640, 70.559], ["M9", 305.640, 74.559], ["M9", 305.640, 78.559], ["M9", 305.640, 82.559], ["M9", 305.640, 86.559], ["M9", 305.640, 115.449], ["M9", 305.640, 119.449], ["M9", 305.640, 160.340], ["M9", 305.640, 164.340], ["M9", 305.640, 168.340], ["M9", 305.640, 172.340], ["M9", 305.640, 176.340], ["M9", 305.640, 205.231], ["M9", 305.640, 209.231], ["M9", 305.640, 213.231], ["M9", 305.640, 217.231], ["M9", 305.640, 221.231], ["M9", 305.640, 250.121], ["M9", 305.640, 254.121], ["M9", 305.640, 258.121], ["M9", 305.640, 262.121], ["M9", 305.640, 266.121], ["M9", 348.840, 25.668], ["M9", 348.840, 29.668], ["M9", 348.840, 33.668], ["M9", 348.840, 37.668], ["M9", 348.840, 41.668], ["M9", 348.840, 70.559], ["M9", 348.840, 74.559], ["M9", 348.840, 78.559], ["M9", 348.840, 82.559], ["M9", 348.840, 86.559], ["M9", 348.840, 115.449], ["M9", 348.840, 119.449], ["M9", 348.840, 123.449], ["M9", 348.840, 127.449], ["M9", 348.840, 131.449], ["M9", 348.840, 160.340], ["M9", 348.840, 164.340], ["M9", 348.840, 168.340], ["M9", 348.840, 172.340], ["M9", 348.840, 176.340], ["M9", 348.840, 205.231], ["M9", 348.840, 209.231], ["M9", 348.840, 213.231], ["M9", 348.840, 217.231], ["M9", 348.840, 221.231], ["M9", 348.840, 250.121], ["M9", 348.840, 254.121], ["M9", 348.840, 258.121], ["M9", 348.840, 262.121], ["M9", 348.840, 266.121], ["M9", 392.040, 25.668], ["M9", 392.040, 29.668], ["M9", 392.040, 33.668], ["M9", 392.040, 37.668], ["M9", 392.040, 41.668], ["M9", 392.040, 70.559], ["M9", 392.040, 74.559], ["M9", 392.040, 78.559], ["M9", 392.040, 82.559], ["M9", 392.040, 86.559], ["M9", 392.040, 115.449], ["M9", 392.040, 119.449], ["M9", 392.040, 123.449], ["M9", 392.040, 127.449], ["M9", 392.040, 131.449], ["M9", 392.040, 160.340], ["M9", 392.040, 164.340], ["M9", 392.040, 168.340], ["M9", 392.040, 172.340], ["M9", 392.040, 176.340], ["M9", 392.040, 205.231], ["M9", 392.040, 209.231], ["M9", 392.040, 213.231], ["M9", 392.040, 217.231], ["M9", 392.040, 221.231], ["M9", 392.040, 250.121], ["M9", 392.040, 254.121], ["M9", 392.040, 258.121], ["M9", 392.040, 262.121], ["M9", 392.040, 266.121]]
