# bump plan of murrelet_pa, written by flow/murrelet_pa/bumps.py from 3_place.odb
# 8 x 6 bumps per rail, pitch 48.369 x 42.995 um, 16 um pads, points every 4 um on the M9 straps
[power]
sources.VDD = [["M9", 19.440, 2.749], ["M9", 19.440, 6.749], ["M9", 19.440, 10.749], ["M9", 19.440, 14.749], ["M9", 19.440, 18.749], ["M9", 8.640, 2.749], ["M9", 8.640, 6.749], ["M9", 8.640, 10.749], ["M9", 8.640, 14.749], ["M9", 8.640, 18.749], ["M9", 19.440, 45.743], ["M9", 19.440, 49.743], ["M9", 19.440, 53.743], ["M9", 19.440, 57.743], ["M9", 19.440, 61.743], ["M9", 8.640, 45.743], ["M9", 8.640, 49.743], ["M9", 8.640, 53.743], ["M9", 8.640, 57.743], ["M9", 8.640, 61.743], ["M9", 19.440, 88.738], ["M9", 19.440, 92.738], ["M9", 19.440, 96.738], ["M9", 19.440, 100.738], ["M9", 19.440, 104.738], ["M9", 8.640, 88.738], ["M9", 8.640, 92.738], ["M9", 8.640, 96.738], ["M9", 8.640, 100.738], ["M9", 8.640, 104.738], ["M9", 19.440, 131.733], ["M9", 19.440, 135.733], ["M9", 19.440, 139.733], ["M9", 19.440, 143.733], ["M9", 19.440, 147.733], ["M9", 8.640, 131.733], ["M9", 8.640, 135.733], ["M9", 8.640, 139.733], ["M9", 8.640, 143.733], ["M9", 8.640, 147.733], ["M9", 19.440, 174.727], ["M9", 19.440, 178.727], ["M9", 19.440, 182.727], ["M9", 19.440, 186.727], ["M9", 19.440, 190.727], ["M9", 8.640, 174.727], ["M9", 8.640, 178.727], ["M9", 8.640, 182.727], ["M9", 8.640, 186.727], ["M9", 8.640, 190.727], ["M9", 19.440, 217.722], ["M9", 19.440, 221.722], ["M9", 19.440, 225.722], ["M9", 19.440, 229.722], ["M9", 19.440, 233.722], ["M9", 8.640, 217.722], ["M9", 8.640, 221.722], ["M9", 8.640, 225.722], ["M9", 8.640, 229.722], ["M9", 8.640, 233.722], ["M9", 62.640, 2.749], ["M9", 62.640, 6.749], ["M9", 62.640, 10.749], ["M9", 62.640, 14.749], ["M9", 62.640, 18.749], ["M9", 62.640, 45.743], ["M9", 62.640, 49.743], ["M9", 62.640, 53.743], ["M9", 62.640, 57.743], ["M9", 62.640, 61.743], ["M9", 62.640, 88.738], ["M9", 62.640, 92.738], ["M9", 62.640, 96.738], ["M9", 62.640, 100.738], ["M9", 62.640, 104.738], ["M9", 62.640, 131.733], ["M9", 62.640, 135.733], ["M9", 62.640, 139.733], ["M9", 62.640, 143.733], ["M9", 62.640, 147.733], ["M9", 62.640, 174.727], ["M9", 62.640, 178.727], ["M9", 62.640, 182.727], ["M9", 62.640, 186.727], ["M9", 62.640, 190.727], ["M9", 62.640, 217.722], ["M9", 62.640, 221.722], ["M9", 62.640, 225.722], ["M9", 62.640, 229.722], ["M9", 62.640, 233.722], ["M9", 116.640, 2.749], ["M9", 116.640, 6.749], ["M9", 116.640, 10.749], ["M9", 116.640, 14.749], ["M9", 116.640, 18.749], ["M9", 105.840, 2.749], ["M9", 105.840, 6.749], ["M9", 105.840, 10.749], ["M9", 105.840, 14.749], ["M9", 105.840, 18.749], ["M9", 116.640, 45.743], ["M9", 116.640, 49.743], ["M9", 116.640, 53.743], ["M9", 116.640, 57.743], ["M9", 116.640, 61.743], ["M9", 105.840, 45.743], ["M9", 105.840, 49.743], ["M9", 105.840, 53.743], ["M9", 105.840, 57.743], ["M9", 105.840, 61.743], ["M9", 116.640, 88.738], ["M9", 116.640, 92.738], ["M9", 116.640, 96.738], ["M9", 116.640, 100.738], ["M9", 116.640, 104.738], ["M9", 105.840, 88.738], ["M9", 105.840, 92.738], ["M9", 105.840, 96.738], ["M9", 105.840, 100.738], ["M9", 105.840, 104.738], ["M9", 116.640, 131.733], ["M9", 116.640, 135.733], ["M9", 116.640, 139.733], ["M9", 116.640, 143.733], ["M9", 116.640, 147.733], ["M9", 105.840, 131.733], ["M9", 105.840, 135.733], ["M9", 105.840, 139.733], ["M9", 105.840, 143.733], ["M9", 105.840, 147.733], ["M9", 116.640, 174.727], ["M9", 116.640, 178.727], ["M9", 116.640, 182.727], ["M9", 116.640, 186.727], ["M9", 116.640, 190.727], ["M9", 105.840, 174.727], ["M9", 105.840, 178.727], ["M9", 105.840, 182.727], ["M9", 105.840, 186.727], ["M9", 105.840, 190.727], ["M9", 116.640, 217.722], ["M9", 116.640, 221.722], ["M9", 116.640, 225.722], ["M9", 116.640, 229.722], ["M9", 116.640, 233.722], ["M9", 105.840, 217.722], ["M9", 105.840, 221.722], ["M9", 105.840, 225.722], ["M9", 105.840, 229.722], ["M9", 105.840, 233.722], ["M9", 159.840, 2.749], ["M9", 159.840, 6.749], ["M9", 159.840, 10.749], ["M9", 159.840, 14.749], ["M9", 159.840, 18.749], ["M9", 159.840, 45.743], ["M9", 159.840, 49.743], ["M9", 159.840, 53.743], ["M9", 159.840, 57.743], ["M9", 159.840, 61.743], ["M9", 159.840, 88.738], ["M9", 159.840, 92.738], ["M9", 159.840, 96.738], ["M9", 159.840, 100.738], ["M9", 159.840, 104.738], ["M9", 159.840, 131.733], ["M9", 159.840, 135.733], ["M9", 159.840, 139.733], ["M9", 159.840, 143.733], ["M9", 159.840, 147.733], ["M9", 159.840, 174.727], ["M9", 159.840, 178.727], ["M9", 159.840, 182.727], ["M9", 159.840, 186.727], ["M9", 159.840, 190.727], ["M9", 159.840, 217.722], ["M9", 159.840, 221.722], ["M9", 159.840, 225.722], ["M9", 159.840, 229.722], ["M9", 159.840, 233.722], ["M9", 203.040, 2.749], ["M9", 203.040, 6.749], ["M9", 203.040, 10.749], ["M9", 203.040, 14.749], ["M9", 203.040, 18.749], ["M9", 203.040, 45.743], ["M9", 203.040, 49.743], ["M9", 203.040, 53.743], ["M9", 203.040, 57.743], ["M9", 203.040, 61.743], ["M9", 203.040, 88.738], ["M9", 203.040, 92.738], ["M9", 203.040, 96.738], ["M9", 203.040, 100.738], ["M9", 203.040, 104.738], ["M9", 203.040, 131.733], ["M9", 203.040, 135.733], ["M9", 203.040, 139.733], ["M9", 203.040, 143.733], ["M9", 203.040, 147.733], ["M9", 203.040, 174.727], ["M9", 203.040, 178.727], ["M9", 203.040, 182.727], ["M9", 203.040, 186.727], ["M9", 203.040, 190.727], ["M9", 203.040, 217.722], ["M9", 203.040, 221.722], ["M9", 203.040, 225.722], ["M9", 203.040, 229.722], ["M9", 203.040, 233.722], ["M9", 257.040, 2.749], ["M9", 257.040, 6.749], ["M9", 257.040, 10.749], ["M9", 257.040, 14.749], ["M9", 257.040, 18.749], ["M9", 246.240, 2.749], ["M9", 246.240, 6.749], ["M9", 246.240, 10.749], ["M9", 246.240, 14.749], ["M9", 246.240, 18.749], ["M9", 257.040, 45.743], ["M9", 257.040, 49.743], ["M9", 257.040, 53.743], ["M9", 257.040, 57.743], ["M9", 257.040, 61.743], ["M9", 246.240, 45.743], ["M9", 246.240, 49.743], ["M9", 246.240, 53.743], ["M9", 246.240, 57.743], ["M9", 246.240, 61.743], ["M9", 257.040, 88.738], ["M9", 257.040, 92.738], ["M9", 257.040, 96.738], ["M9", 257.040, 100.738], ["M9", 257.040, 104.738], ["M9", 246.240, 88.738], ["M9", 246.240, 92.738], ["M9", 246.240, 96.738], ["M9", 246.240, 100.738], ["M9", 246.240, 104.738], ["M9", 257.040, 131.733], ["M9", 257.040, 135.733], ["M9", 257.040, 139.733], ["M9", 257.040, 143.733], ["M9", 257.040, 147.733], ["M9", 246.240, 131.733], ["M9", 246.240, 135.733], ["M9", 246.240, 139.733], ["M9", 246.240, 143.733], ["M9", 246.240, 147.733], ["M9", 257.040, 174.727], ["M9", 257.040, 178.727], ["M9", 257.040, 182.727], ["M9", 257.040, 186.727], ["M9", 257.040, 190.727], ["M9", 246.240, 174.727], ["M9", 246.240, 178.727], ["M9", 246.240, 182.727], ["M9", 246.240, 186.727], ["M9", 246.240, 190.727], ["M9", 257.040, 217.722], ["M9", 257.040, 221.722], ["M9", 257.040, 225.722], ["M9", 257.040, 229.722], ["M9", 257.040, 233.722], ["M9", 246.240, 217.722], ["M9", 246.240, 221.722], ["M9", 246.240, 225.722], ["M9", 246.240, 229.722], ["M9", 246.240, 233.722], ["M9", 300.240, 2.749], ["M9", 300.240, 6.749], ["M9", 300.240, 10.749], ["M9", 300.240, 14.749], ["M9", 300.240, 18.749], ["M9", 300.240, 45.743], ["M9", 300.240, 49.743], ["M9", 300.240, 53.743], ["M9", 300.240, 57.743], ["M9", 300.240, 61.743], ["M9", 300.240, 88.738], ["M9", 300.240, 92.738], ["M9", 300.240, 96.738], ["M9", 300.240, 100.738], ["M9", 300.240, 104.738], ["M9", 300.240, 142.484], ["M9", 300.240, 146.484], ["M9", 300.240, 174.727], ["M9", 300.240, 178.727], ["M9", 300.240, 182.727], ["M9", 300.240, 186.727], ["M9", 300.240, 190.727], ["M9", 300.240, 217.722], ["M9", 300.240, 221.722], ["M9", 300.240, 225.722], ["M9", 300.240, 229.722], ["M9", 300.240, 233.722], ["M9", 354.240, 2.749], ["M9", 354.240, 6.749], ["M9", 354.240, 10.749], ["M9", 354.240, 14.749], ["M9", 354.240, 18.749], ["M9", 343.440, 2.749], ["M9", 343.440, 6.749], ["M9", 343.440, 10.749], ["M9", 343.440, 14.749], ["M9", 343.440, 18.749], ["M9", 354.240, 45.743], ["M9", 354.240, 49.743], ["M9", 354.240, 53.743], ["M9", 354.240, 57.743], ["M9", 354.240, 61.743], ["M9", 343.440, 45.743], ["M9", 343.440, 49.743], ["M9", 343.440, 53.743], ["M9", 343.440, 57.743], ["M9", 343.440, 61.743], ["M9", 354.240, 88.738], ["M9", 354.240, 92.738], ["M9", 354.240, 96.738], ["M9", 354.240, 100.738], ["M9", 354.240, 104.738], ["M9", 343.440, 88.738], ["M9", 343.440, 92.738], ["M9", 343.440, 96.738], ["M9", 343.440, 100.738], ["M9", 343.440, 104.738], ["M9", 354.240, 131.733], ["M9", 354.240, 135.733], ["M9", 354.240, 139.733], ["M9", 354.240, 143.733], ["M9", 354.240, 147.733], ["M9", 343.440, 131.733], ["M9", 343.440, 135.733], ["M9", 343.440, 139.733], ["M9", 343.440, 143.733], ["M9", 343.440, 147.733], ["M9", 354.240, 174.727], ["M9", 354.240, 178.727], ["M9", 354.240, 182.727], ["M9", 354.240, 186.727], ["M9", 354.240, 190.727], ["M9", 343.440, 174.727], ["M9", 343.440, 178.727], ["M9", 343.440, 182.727], ["M9", 343.440, 186.727], ["M9", 343.440, 190.727], ["M9", 354.240, 217.722], ["M9", 354.240, 221.722], ["M9", 354.240, 225.722], ["M9", 354.240, 229.722], ["M9", 354.240, 233.722], ["M9", 343.440, 217.722], ["M9", 343.440, 221.722], ["M9", 343.440, 225.722], ["M9", 343.440, 229.722], ["M9", 343.440, 233.722]]
sources.VSS = [["M9", 35.640, 24.246], ["M9", 35.640, 28.246], ["M9", 35.640, 32.246], ["M9", 35.640, 36.246], ["M9", 35.640, 40.246], ["M9", 35.640, 67.241], ["M9", 35.640, 71.241], ["M9", 35.640, 75.241], ["M9", 35.640, 79.241], ["M9", 35.640, 83.241], ["M9", 35.640, 110.235], ["M9", 35.640, 114.235], ["M9", 35.640, 118.235], ["M9", 35.640, 122.235], ["M9", 35.640, 126.235], ["M9", 35.640, 153.230], ["M9", 35.640, 157.230], ["M9", 35.640, 161.230], ["M9", 35.640, 165.230], ["M9", 35.640, 169.230], ["M9", 35.640, 196.225], ["M9", 35.640, 200.225], ["M9", 35.640, 204.225], ["M9", 35.640, 208.225], ["M9", 35.640, 212.225], ["M9", 35.640, 239.219], ["M9", 35.640, 243.219], ["M9", 35.640, 247.219], ["M9", 35.640, 251.219], ["M9", 35.640, 255.219], ["M9", 89.640, 24.246], ["M9", 89.640, 28.246], ["M9", 89.640, 32.246], ["M9", 89.640, 36.246], ["M9", 89.640, 40.246], ["M9", 78.840, 24.246], ["M9", 78.840, 28.246], ["M9", 78.840, 32.246], ["M9", 78.840, 36.246], ["M9", 78.840, 40.246], ["M9", 89.640, 67.241], ["M9", 89.640, 71.241], ["M9", 89.640, 75.241], ["M9", 89.640, 79.241], ["M9", 89.640, 83.241], ["M9", 78.840, 67.241], ["M9", 78.840, 71.241], ["M9", 78.840, 75.241], ["M9", 78.840, 79.241], ["M9", 78.840, 83.241], ["M9", 89.640, 110.235], ["M9", 89.640, 114.235], ["M9", 89.640, 118.235], ["M9", 89.640, 122.235], ["M9", 89.640, 126.235], ["M9", 78.840, 110.235], ["M9", 78.840, 114.235], ["M9", 78.840, 118.235], ["M9", 78.840, 122.235], ["M9", 78.840, 126.235], ["M9", 89.640, 153.230], ["M9", 89.640, 157.230], ["M9", 89.640, 161.230], ["M9", 89.640, 165.230], ["M9", 89.640, 169.230], ["M9", 78.840, 153.230], ["M9", 78.840, 157.230], ["M9", 78.840, 161.230], ["M9", 78.840, 165.230], ["M9", 78.840, 169.230], ["M9", 89.640, 196.225], ["M9", 89.640, 200.225], ["M9", 89.640, 204.225], ["M9", 89.640, 208.225], ["M9", 89.640, 212.225], ["M9", 78.840, 196.225], ["M9", 78.840, 200.225], ["M9", 78.840, 204.225], ["M9", 78.840, 208.225], ["M9", 78.840, 212.225], ["M9", 89.640, 239.219], ["M9", 89.640, 243.219], ["M9", 89.640, 247.219], ["M9", 89.640, 251.219], ["M9", 89.640, 255.219], ["M9", 78.840, 239.219], ["M9", 78.840, 243.219], ["M9", 78.840, 247.219], ["M9", 78.840, 251.219], ["M9", 78.840, 255.219], ["M9", 132.840, 24.246], ["M9", 132.840, 28.246], ["M9", 132.840, 32.246], ["M9", 132.840, 36.246], ["M9", 132.840, 40.246], ["M9", 132.840, 67.241], ["M9", 132.840, 71.241], ["M9", 132.840, 75.241], ["M9", 132.840, 79.241], ["M9", 132.840, 83.241], ["M9", 132.840, 110.235], ["M9", 132.840, 114.235], ["M9", 132.840, 118.235], ["M9", 132.840, 122.235], ["M9", 132.840, 126.235], ["M9", 132.840, 153.230], ["M9", 132.840, 157.230], ["M9", 132.840, 161.230], ["M9", 132.840, 165.230], ["M9", 132.840, 169.230], ["M9", 132.840, 196.225], ["M9", 132.840, 200.225], ["M9", 132.840, 204.225], ["M9", 132.840, 208.225], ["M9", 132.840, 212.225], ["M9", 132.840, 239.219], ["M9", 132.840, 243.219], ["M9", 132.840, 247.219], ["M9", 132.840, 251.219], ["M9", 132.840, 255.219], ["M9", 186.840, 24.246], ["M9", 186.840, 28.246], ["M9", 186.840, 32.246], ["M9", 186.840, 36.246], ["M9", 186.840, 40.246], ["M9", 176.040, 24.246], ["M9", 176.040, 28.246], ["M9", 176.040, 32.246], ["M9", 176.040, 36.246], ["M9", 176.040, 40.246], ["M9", 186.840, 67.241], ["M9", 186.840, 71.241], ["M9", 186.840, 75.241], ["M9", 186.840, 79.241], ["M9", 186.840, 83.241], ["M9", 176.040, 67.241], ["M9", 176.040, 71.241], ["M9", 176.040, 75.241], ["M9", 176.040, 79.241], ["M9", 176.040, 83.241], ["M9", 186.840, 110.235], ["M9", 186.840, 114.235], ["M9", 186.840, 118.235], ["M9", 186.840, 122.235], ["M9", 186.840, 126.235], ["M9", 176.040, 110.235], ["M9", 176.040, 114.235], ["M9", 176.040, 118.235], ["M9", 176.040, 122.235], ["M9", 176.040, 126.235], ["M9", 186.840, 153.230], ["M9", 186.840, 157.230], ["M9", 186.840, 161.230], ["M9", 186.840, 165.230], ["M9", 186.840, 169.230], ["M9", 176.040, 153.230], ["M9", 176.040, 157.230], ["M9", 176.040, 161.230], ["M9", 176.040, 165.230], ["M9", 176.040, 169.230], ["M9", 186.840, 196.225], ["M9", 186.840, 200.225], ["M9", 186.840, 204.225], ["M9", 186.840, 208.225], ["M9", 186.840, 212.225], ["M9", 176.040, 196.225], ["M9", 176.040, 200.225], ["M9", 176.040, 204.225], ["M9", 176.040, 208.225], ["M9", 176.040, 212.225], ["M9", 186.840, 239.219], ["M9", 186.840, 243.219], ["M9", 186.840, 247.219], ["M9", 186.840, 251.219], ["M9", 186.840, 255.219], ["M9", 176.040, 239.219], ["M9", 176.040, 243.219], ["M9", 176.040, 247.219], ["M9", 176.040, 251.219], ["M9", 176.040, 255.219], ["M9", 230.040, 24.246], ["M9", 230.040, 28.246], ["M9", 230.040, 32.246], ["M9", 230.040, 36.246], ["M9", 230.040, 40.246], ["M9", 230.040, 67.241], ["M9", 230.040, 71.241], ["M9", 230.040, 75.241], ["M9", 230.040, 79.241], ["M9", 230.040, 83.241], ["M9", 230.040, 110.235], ["M9", 230.040, 114.235], ["M9", 230.040, 118.235], ["M9", 230.040, 122.235], ["M9", 230.040, 126.235], ["M9", 230.040, 153.230], ["M9", 230.040, 157.230], ["M9", 230.040, 161.230], ["M9", 230.040, 165.230], ["M9", 230.040, 169.230], ["M9", 230.040, 196.225], ["M9", 230.040, 200.225], ["M9", 230.040, 204.225], ["M9", 230.040, 208.225], ["M9", 230.040, 212.225], ["M9", 230.040, 239.219], ["M9", 230.040, 243.219], ["M9", 230.040, 247.219], ["M9", 230.040, 251.219], ["M9", 230.040, 255.219], ["M9", 284.040, 24.246], ["M9", 284.040, 28.246], ["M9", 284.040, 32.246], ["M9", 284.040, 36.246], ["M9", 284.040, 40.246], ["M9", 273.240, 24.246], ["M9", 273.240, 28.246], ["M9", 273.240, 32.246], ["M9", 273.240, 36.246], ["M9", 273.240, 40.246], ["M9", 284.040, 67.241], ["M9", 284.040, 71.241], ["M9", 284.040, 75.241], ["M9", 284.040, 79.241], ["M9", 284.040, 83.241], ["M9", 273.240, 67.241], ["M9", 273.240, 71.241], ["M9", 273.240, 75.241], ["M9", 273.240, 79.241], ["M9", 273.240, 83.241], ["M9", 284.040, 110.235], ["M9", 284.040, 114.235], ["M9", 273.240, 110.235], ["M9", 273.240, 114.235], ["M9", 273.240, 118.235], ["M9", 273.240, 122.235], ["M9", 273.240, 126.235], ["M9", 284.040, 153.230], ["M9", 284.040, 157.230], ["M9", 284.040, 161.230], ["M9", 284.040, 165.230], ["M9", 284.040, 169.230], ["M9", 273.240, 153.230], ["M9", 273.240, 157.230], ["M9", 273.240, 161.230], ["M9", 273.240, 165.230], ["M9", 273.240, 169.230], ["M9", 284.040, 196.225], ["M9", 284.040, 200.225], ["M9", 284.040, 204.225], ["M9", 284.040, 208.225], ["M9", 284.040, 212.225], ["M9", 273.240, 196.225], ["M9", 273.240, 200.225], ["M9", 273.240, 204.225], ["M9", 273.240, 208.225], ["M9", 273.240, 212.225], ["M9", 284.040, 239.219], ["M9", 284.040, 243.219], ["M9", 284.040, 247.219], ["M9", 284.040, 251.219], ["M9", 284.040, 255.219], ["M9", 273.240, 239.219], ["M9", 273.240, 243.219], ["M9", 273.240, 247.219], ["M9", 273.240, 251.219], ["M9", 273.240, 255.219], ["M9", 327.240, 24.246], ["M9", 327.240, 28.246], ["M9", 327.240, 32.246], ["M9", 327.240, 36.246], ["M9", 327.240, 40.246], ["M9", 327.240, 67.241], ["M9", 327.240, 71.241], ["M9", 327.240, 75.241], ["M9", 327.240, 79.241], ["M9", 327.240, 83.241], ["M9", 327.240, 110.235], ["M9", 327.240, 114.235], ["M9", 327.240, 118.235], ["M9", 327.240, 122.235], ["M9", 327.240, 126.235], ["M9", 327.240, 153.230], ["M9", 327.240, 157.230], ["M9", 327.240, 161.230], ["M9", 327.240, 165.230], ["M9", 327.240, 169.230], ["M9", 327.240, 196.225], ["M9", 327.240, 200.225], ["M9", 327.240, 204.225], ["M9", 327.240, 208.225], ["M9", 327.240, 212.225], ["M9", 327.240, 239.219], ["M9", 327.240, 243.219], ["M9", 327.240, 247.219], ["M9", 327.240, 251.219], ["M9", 327.240, 255.219], ["M9", 381.240, 24.246], ["M9", 381.240, 28.246], ["M9", 381.240, 32.246], ["M9", 381.240, 36.246], ["M9", 381.240, 40.246], ["M9", 370.440, 24.246], ["M9", 370.440, 28.246], ["M9", 370.440, 32.246], ["M9", 370.440, 36.246], ["M9", 370.440, 40.246], ["M9", 381.240, 67.241], ["M9", 381.240, 71.241], ["M9", 381.240, 75.241], ["M9", 381.240, 79.241], ["M9", 381.240, 83.241], ["M9", 370.440, 67.241], ["M9", 370.440, 71.241], ["M9", 370.440, 75.241], ["M9", 370.440, 79.241], ["M9", 370.440, 83.241], ["M9", 381.240, 110.235], ["M9", 381.240, 114.235], ["M9", 381.240, 118.235], ["M9", 381.240, 122.235], ["M9", 381.240, 126.235], ["M9", 370.440, 110.235], ["M9", 370.440, 114.235], ["M9", 370.440, 118.235], ["M9", 370.440, 122.235], ["M9", 370.440, 126.235], ["M9", 381.240, 153.230], ["M9", 381.240, 157.230], ["M9", 381.240, 161.230], ["M9", 381.240, 165.230], ["M9", 381.240, 169.230], ["M9", 370.440, 153.230], ["M9", 370.440, 157.230], ["M9", 370.440, 161.230], ["M9", 370.440, 165.230], ["M9", 370.440, 169.230], ["M9", 381.240, 196.225], ["M9", 381.240, 200.225], ["M9", 381.240, 204.225], ["M9", 381.240, 208.225], ["M9", 381.240, 212.225], ["M9", 370.440, 196.225], ["M9", 370.440, 200.225], ["M9", 370.440, 204.225], ["M9", 370.440, 208.225], ["M9", 370.440, 212.225], ["M9", 381.240, 239.219], ["M9", 381.240, 243.219], ["M9", 381.240, 247.219], ["M9", 381.240, 251.219], ["M9", 381.240, 255.219], ["M9", 370.440, 239.219], ["M9", 370.440, 243.219], ["M9", 370.440, 247.219], ["M9", 370.440, 251.219], ["M9", 370.440, 255.219]]
