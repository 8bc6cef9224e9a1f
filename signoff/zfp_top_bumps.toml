[power.sources]
VDD = [["M9", 34.680, 17.000], ["M9", 34.680, 19.000], ["M9", 34.680, 21.000], ["M9", 34.680, 23.000], ["M9", 34.680, 25.000], ["M9", 34.680, 27.000], ["M9", 34.680, 29.000], ["M9", 34.680, 31.000], ["M9", 34.680, 33.000], ["M9", 34.680, 67.000], ["M9", 34.680, 69.000], ["M9", 34.680, 71.000], ["M9", 34.680, 73.000], ["M9", 34.680, 75.000], ["M9", 34.680, 77.000], ["M9", 34.680, 79.000], ["M9", 34.680, 81.000], ["M9", 34.680, 83.000], ["M9", 34.680, 117.000], ["M9", 34.680, 119.000], ["M9", 34.680, 121.000], ["M9", 34.680, 123.000], ["M9", 34.680, 125.000], ["M9", 34.680, 127.000], ["M9", 34.680, 129.000], ["M9", 34.680, 131.000], ["M9", 84.680, 17.000], ["M9", 84.680, 19.000], ["M9", 84.680, 21.000], ["M9", 84.680, 23.000], ["M9", 84.680, 25.000], ["M9", 84.680, 27.000], ["M9", 84.680, 29.000], ["M9", 84.680, 31.000], ["M9", 84.680, 33.000], ["M9", 84.680, 67.000], ["M9", 84.680, 69.000], ["M9", 84.680, 71.000], ["M9", 84.680, 73.000], ["M9", 84.680, 75.000], ["M9", 84.680, 77.000], ["M9", 84.680, 79.000], ["M9", 84.680, 81.000], ["M9", 84.680, 83.000], ["M9", 84.680, 117.000], ["M9", 84.680, 119.000], ["M9", 84.680, 121.000], ["M9", 84.680, 123.000], ["M9", 84.680, 125.000], ["M9", 84.680, 127.000], ["M9", 84.680, 129.000], ["M9", 84.680, 131.000], ["M9", 134.680, 17.000], ["M9", 134.680, 19.000], ["M9", 134.680, 21.000], ["M9", 134.680, 23.000], ["M9", 134.680, 25.000], ["M9", 134.680, 27.000], ["M9", 134.680, 29.000], ["M9", 134.680, 31.000], ["M9", 134.680, 33.000], ["M9", 134.680, 67.000], ["M9", 134.680, 69.000], ["M9", 134.680, 71.000], ["M9", 134.680, 73.000], ["M9", 134.680, 75.000], ["M9", 134.680, 77.000], ["M9", 134.680, 79.000], ["M9", 134.680, 81.000], ["M9", 134.680, 83.000], ["M9", 134.680, 117.000], ["M9", 134.680, 119.000], ["M9", 134.680, 121.000], ["M9", 134.680, 123.000], ["M9", 134.680, 125.000], ["M9", 134.680, 127.000], ["M9", 134.680, 129.000], ["M9", 134.680, 131.000], ["M9", 184.680, 17.000], ["M9", 184.680, 19.000], ["M9", 184.680, 21.000], ["M9", 184.680, 23.000], ["M9", 184.680, 25.000], ["M9", 184.680, 27.000], ["M9", 184.680, 29.000], ["M9", 184.680, 31.000], ["M9", 184.680, 33.000], ["M9", 184.680, 67.000], ["M9", 184.680, 69.000], ["M9", 184.680, 71.000], ["M9", 184.680, 73.000], ["M9", 184.680, 75.000], ["M9", 184.680, 77.000], ["M9", 184.680, 79.000], ["M9", 184.680, 81.000], ["M9", 184.680, 83.000], ["M9", 184.680, 117.000], ["M9", 184.680, 119.000], ["M9", 184.680, 121.000], ["M9", 184.680, 123.000], ["M9", 184.680, 125.000], ["M9", 184.680, 127.000], ["M9", 184.680, 129.000], ["M9", 184.680, 131.000], ["M9", 234.680, 17.000], ["M9", 234.680, 19.000], ["M9", 234.680, 21.000], ["M9", 234.680, 23.000], ["M9", 234.680, 25.000], ["M9", 234.680, 27.000], ["M9", 234.680, 29.000], ["M9", 234.680, 31.000], ["M9", 234.680, 33.000], ["M9", 234.680, 67.000], ["M9", 234.680, 69.000], ["M9", 234.680, 71.000], ["M9", 234.680, 73.000], ["M9", 234.680, 75.000], ["M9", 234.680, 77.000], ["M9", 234.680, 79.000], ["M9", 234.680, 81.000], ["M9", 234.680, 83.000], ["M9", 234.680, 117.000], ["M9", 234.680, 119.000], ["M9", 234.680, 121.000], ["M9", 234.680, 123.000], ["M9", 234.680, 125.000], ["M9", 234.680, 127.000], ["M9", 234.680, 129.000], ["M9", 234.680, 131.000], ["M9", 284.680, 17.000], ["M9", 284.680, 19.000], ["M9", 284.680, 21.000], ["M9", 284.680, 23.000], ["M9", 284.680, 25.000], ["M9", 284.680, 27.000], ["M9", 284.680, 29.000], ["M9", 284.680, 31.000], ["M9", 284.680, 33.000], ["M9", 284.680, 67.000], ["M9", 284.680, 69.000], ["M9", 284.680, 71.000], ["M9", 284.680, 73.000], ["M9", 284.680, 75.000], ["M9", 284.680, 77.000], ["M9", 284.680, 79.000], ["M9", 284.680, 81.000], ["M9", 284.680, 83.000], ["M9", 284.680, 117.000], ["M9", 284.680, 119.000], ["M9", 284.680, 121.000], ["M9", 284.680, 123.000], ["M9", 284.680, 125.000], ["M9", 284.680, 127.000], ["M9", 284.680, 129.000], ["M9", 284.680, 131.000], ["M9", 334.680, 17.000], ["M9", 334.680, 19.000], ["M9", 334.680, 21.000], ["M9", 334.680, 23.000], ["M9", 334.680, 25.000], ["M9", 334.680, 27.000], ["M9", 334.680, 29.000], ["M9", 334.680, 31.000], ["M9", 334.680, 33.000], ["M9", 334.680, 67.000], ["M9", 334.680, 69.000], ["M9", 334.680, 71.000], ["M9", 334.680, 73.000], ["M9", 334.680, 75.000], ["M9", 334.680, 77.000], ["M9", 334.680, 79.000], ["M9", 334.680, 81.000], ["M9", 334.680, 83.000], ["M9", 334.680, 117.000], ["M9", 334.680, 119.000], ["M9", 334.680, 121.000], ["M9", 334.680, 123.000], ["M9", 334.680, 125.000], ["M9", 334.680, 127.000], ["M9", 334.680, 129.000], ["M9", 334.680, 131.000]]
VSS = [["M9", 57.080, 42.000], ["M9", 57.080, 44.000], ["M9", 57.080, 46.000], ["M9", 57.080, 48.000], ["M9", 57.080, 50.000], ["M9", 57.080, 52.000], ["M9", 57.080, 54.000], ["M9", 57.080, 56.000], ["M9", 57.080, 58.000], ["M9", 57.080, 92.000], ["M9", 57.080, 94.000], ["M9", 57.080, 96.000], ["M9", 57.080, 98.000], ["M9", 57.080, 100.000], ["M9", 57.080, 102.000], ["M9", 57.080, 104.000], ["M9", 57.080, 106.000], ["M9", 57.080, 108.000], ["M9", 107.080, 42.000], ["M9", 107.080, 44.000], ["M9", 107.080, 46.000], ["M9", 107.080, 48.000], ["M9", 107.080, 50.000], ["M9", 107.080, 52.000], ["M9", 107.080, 54.000], ["M9", 107.080, 56.000], ["M9", 107.080, 58.000], ["M9", 107.080, 92.000], ["M9", 107.080, 94.000], ["M9", 107.080, 96.000], ["M9", 107.080, 98.000], ["M9", 107.080, 100.000], ["M9", 107.080, 102.000], ["M9", 107.080, 104.000], ["M9", 107.080, 106.000], ["M9", 107.080, 108.000], ["M9", 157.080, 42.000], ["M9", 157.080, 44.000], ["M9", 157.080, 46.000], ["M9", 157.080, 48.000], ["M9", 157.080, 50.000], ["M9", 157.080, 52.000], ["M9", 157.080, 54.000], ["M9", 157.080, 56.000], ["M9", 157.080, 58.000], ["M9", 157.080, 92.000], ["M9", 157.080, 94.000], ["M9", 157.080, 96.000], ["M9", 157.080, 98.000], ["M9", 157.080, 100.000], ["M9", 157.080, 102.000], ["M9", 157.080, 104.000], ["M9", 157.080, 106.000], ["M9", 157.080, 108.000], ["M9", 207.080, 42.000], ["M9", 207.080, 44.000], ["M9", 207.080, 46.000], ["M9", 207.080, 48.000], ["M9", 207.080, 50.000], ["M9", 207.080, 52.000], ["M9", 207.080, 54.000], ["M9", 207.080, 56.000], ["M9", 207.080, 58.000], ["M9", 207.080, 92.000], ["M9", 207.080, 94.000], ["M9", 207.080, 96.000], ["M9", 207.080, 98.000], ["M9", 207.080, 100.000], ["M9", 207.080, 102.000], ["M9", 207.080, 104.000], ["M9", 207.080, 106.000], ["M9", 207.080, 108.000], ["M9", 257.080, 42.000], ["M9", 257.080, 44.000], ["M9", 257.080, 46.000], ["M9", 257.080, 48.000], ["M9", 257.080, 50.000], ["M9", 257.080, 52.000], ["M9", 257.080, 54.000], ["M9", 257.080, 56.000], ["M9", 257.080, 58.000], ["M9", 257.080, 92.000], ["M9", 257.080, 94.000], ["M9", 257.080, 96.000], ["M9", 257.080, 98.000], ["M9", 257.080, 100.000], ["M9", 257.080, 102.000], ["M9", 257.080, 104.000], ["M9", 257.080, 106.000], ["M9", 257.080, 108.000], ["M9", 307.080, 42.000], ["M9", 307.080, 44.000], ["M9", 307.080, 46.000], ["M9", 307.080, 48.000], ["M9", 307.080, 50.000], ["M9", 307.080, 52.000], ["M9", 307.080, 54.000], ["M9", 307.080, 56.000], ["M9", 307.080, 58.000], ["M9", 307.080, 92.000], ["M9", 307.080, 94.000], ["M9", 307.080, 96.000], ["M9", 307.080, 98.000], ["M9", 307.080, 100.000], ["M9", 307.080, 102.000], ["M9", 307.080, 104.000], ["M9", 307.080, 106.000], ["M9", 307.080, 108.000], ["M9", 357.080, 42.000], ["M9", 357.080, 44.000], ["M9", 357.080, 46.000], ["M9", 357.080, 48.000], ["M9", 357.080, 50.000], ["M9", 357.080, 52.000], ["M9", 357.080, 54.000], ["M9", 357.080, 56.000], ["M9", 357.080, 58.000], ["M9", 357.080, 92.000], ["M9", 357.080, 94.000], ["M9", 357.080, 96.000], ["M9", 357.080, 98.000], ["M9", 357.080, 100.000], ["M9", 357.080, 102.000], ["M9", 357.080, 104.000], ["M9", 357.080, 106.000], ["M9", 357.080, 108.000]]
