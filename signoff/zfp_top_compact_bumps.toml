[power.sources]
VDD = [["M9", 22.180, 17.000], ["M9", 22.180, 19.000], ["M9", 22.180, 21.000], ["M9", 22.180, 23.000], ["M9", 22.180, 25.000], ["M9", 22.180, 27.000], ["M9", 22.180, 29.000], ["M9", 22.180, 31.000], ["M9", 22.180, 33.000], ["M9", 22.180, 67.000], ["M9", 22.180, 69.000], ["M9", 22.180, 71.000], ["M9", 22.180, 73.000], ["M9", 22.180, 75.000], ["M9", 22.180, 77.000], ["M9", 22.180, 79.000], ["M9", 22.180, 81.000], ["M9", 22.180, 83.000], ["M9", 72.180, 17.000], ["M9", 72.180, 19.000], ["M9", 72.180, 21.000], ["M9", 72.180, 23.000], ["M9", 72.180, 25.000], ["M9", 72.180, 27.000], ["M9", 72.180, 29.000], ["M9", 72.180, 31.000], ["M9", 72.180, 33.000], ["M9", 72.180, 67.000], ["M9", 72.180, 69.000], ["M9", 72.180, 71.000], ["M9", 72.180, 73.000], ["M9", 72.180, 75.000], ["M9", 72.180, 77.000], ["M9", 72.180, 79.000], ["M9", 72.180, 81.000], ["M9", 72.180, 83.000], ["M9", 122.180, 17.000], ["M9", 122.180, 19.000], ["M9", 122.180, 21.000], ["M9", 122.180, 23.000], ["M9", 122.180, 25.000], ["M9", 122.180, 27.000], ["M9", 122.180, 29.000], ["M9", 122.180, 31.000], ["M9", 122.180, 33.000], ["M9", 122.180, 67.000], ["M9", 122.180, 69.000], ["M9", 122.180, 71.000], ["M9", 122.180, 73.000], ["M9", 122.180, 75.000], ["M9", 122.180, 77.000], ["M9", 122.180, 79.000], ["M9", 122.180, 81.000], ["M9", 122.180, 83.000], ["M9", 172.180, 17.000], ["M9", 172.180, 19.000], ["M9", 172.180, 21.000], ["M9", 172.180, 23.000], ["M9", 172.180, 25.000], ["M9", 172.180, 27.000], ["M9", 172.180, 29.000], ["M9", 172.180, 31.000], ["M9", 172.180, 33.000], ["M9", 172.180, 67.000], ["M9", 172.180, 69.000], ["M9", 172.180, 71.000], ["M9", 172.180, 73.000], ["M9", 172.180, 75.000], ["M9", 172.180, 77.000], ["M9", 172.180, 79.000], ["M9", 172.180, 81.000], ["M9", 172.180, 83.000], ["M9", 222.180, 17.000], ["M9", 222.180, 19.000], ["M9", 222.180, 21.000], ["M9", 222.180, 23.000], ["M9", 222.180, 25.000], ["M9", 222.180, 27.000], ["M9", 222.180, 29.000], ["M9", 222.180, 31.000], ["M9", 222.180, 33.000], ["M9", 222.180, 67.000], ["M9", 222.180, 69.000], ["M9", 222.180, 71.000], ["M9", 222.180, 73.000], ["M9", 222.180, 75.000], ["M9", 222.180, 77.000], ["M9", 222.180, 79.000], ["M9", 222.180, 81.000], ["M9", 222.180, 83.000], ["M9", 272.180, 17.000], ["M9", 272.180, 19.000], ["M9", 272.180, 21.000], ["M9", 272.180, 23.000], ["M9", 272.180, 25.000], ["M9", 272.180, 27.000], ["M9", 272.180, 29.000], ["M9", 272.180, 31.000], ["M9", 272.180, 33.000], ["M9", 272.180, 67.000], ["M9", 272.180, 69.000], ["M9", 272.180, 71.000], ["M9", 272.180, 73.000], ["M9", 272.180, 75.000], ["M9", 272.180, 77.000], ["M9", 272.180, 79.000], ["M9", 272.180, 81.000], ["M9", 272.180, 83.000], ["M9", 322.180, 17.000], ["M9", 322.180, 19.000], ["M9", 322.180, 21.000], ["M9", 322.180, 23.000], ["M9", 322.180, 25.000], ["M9", 322.180, 27.000], ["M9", 322.180, 29.000], ["M9", 322.180, 31.000], ["M9", 322.180, 33.000], ["M9", 322.180, 67.000], ["M9", 322.180, 69.000], ["M9", 322.180, 71.000], ["M9", 322.180, 73.000], ["M9", 322.180, 75.000], ["M9", 322.180, 77.000], ["M9", 322.180, 79.000], ["M9", 322.180, 81.000], ["M9", 322.180, 83.000]]
VSS = [["M9", 44.580, 42.000], ["M9", 44.580, 44.000], ["M9", 44.580, 46.000], ["M9", 44.580, 48.000], ["M9", 44.580, 50.000], ["M9", 44.580, 52.000], ["M9", 44.580, 54.000], ["M9", 44.580, 56.000], ["M9", 44.580, 58.000], ["M9", 44.580, 92.000], ["M9", 44.580, 94.000], ["M9", 44.580, 96.000], ["M9", 44.580, 98.000], ["M9", 44.580, 100.000], ["M9", 44.580, 102.000], ["M9", 44.580, 104.000], ["M9", 44.580, 106.000], ["M9", 44.580, 108.000], ["M9", 94.580, 42.000], ["M9", 94.580, 44.000], ["M9", 94.580, 46.000], ["M9", 94.580, 48.000], ["M9", 94.580, 50.000], ["M9", 94.580, 52.000], ["M9", 94.580, 54.000], ["M9", 94.580, 56.000], ["M9", 94.580, 58.000], ["M9", 94.580, 92.000], ["M9", 94.580, 94.000], ["M9", 94.580, 96.000], ["M9", 94.580, 98.000], ["M9", 94.580, 100.000], ["M9", 94.580, 102.000], ["M9", 94.580, 104.000], ["M9", 94.580, 106.000], ["M9", 94.580, 108.000], ["M9", 144.580, 42.000], ["M9", 144.580, 44.000], ["M9", 144.580, 46.000], ["M9", 144.580, 48.000], ["M9", 144.580, 50.000], ["M9", 144.580, 52.000], ["M9", 144.580, 54.000], ["M9", 144.580, 56.000], ["M9", 144.580, 58.000], ["M9", 144.580, 92.000], ["M9", 144.580, 94.000], ["M9", 144.580, 96.000], ["M9", 144.580, 98.000], ["M9", 144.580, 100.000], ["M9", 144.580, 102.000], ["M9", 144.580, 104.000], ["M9", 144.580, 106.000], ["M9", 144.580, 108.000], ["M9", 194.580, 42.000], ["M9", 194.580, 44.000], ["M9", 194.580, 46.000], ["M9", 194.580, 48.000], ["M9", 194.580, 50.000], ["M9", 194.580, 52.000], ["M9", 194.580, 54.000], ["M9", 194.580, 56.000], ["M9", 194.580, 58.000], ["M9", 194.580, 92.000], ["M9", 194.580, 94.000], ["M9", 194.580, 96.000], ["M9", 194.580, 98.000], ["M9", 194.580, 100.000], ["M9", 194.580, 102.000], ["M9", 194.580, 104.000], ["M9", 194.580, 106.000], ["M9", 194.580, 108.000], ["M9", 244.580, 42.000], ["M9", 244.580, 44.000], ["M9", 244.580, 46.000], ["M9", 244.580, 48.000], ["M9", 244.580, 50.000], ["M9", 244.580, 52.000], ["M9", 244.580, 54.000], ["M9", 244.580, 56.000], ["M9", 244.580, 58.000], ["M9", 244.580, 92.000], ["M9", 244.580, 94.000], ["M9", 244.580, 96.000], ["M9", 244.580, 98.000], ["M9", 244.580, 100.000], ["M9", 244.580, 102.000], ["M9", 244.580, 104.000], ["M9", 244.580, 106.000], ["M9", 244.580, 108.000], ["M9", 294.580, 42.000], ["M9", 294.580, 44.000], ["M9", 294.580, 46.000], ["M9", 294.580, 48.000], ["M9", 294.580, 50.000], ["M9", 294.580, 52.000], ["M9", 294.580, 54.000], ["M9", 294.580, 56.000], ["M9", 294.580, 58.000], ["M9", 294.580, 92.000], ["M9", 294.580, 94.000], ["M9", 294.580, 96.000], ["M9", 294.580, 98.000], ["M9", 294.580, 100.000], ["M9", 294.580, 102.000], ["M9", 294.580, 104.000], ["M9", 294.580, 106.000], ["M9", 294.580, 108.000], ["M9", 344.580, 42.000], ["M9", 344.580, 44.000], ["M9", 344.580, 46.000], ["M9", 344.580, 48.000], ["M9", 344.580, 50.000], ["M9", 344.580, 52.000], ["M9", 344.580, 54.000], ["M9", 344.580, 56.000], ["M9", 344.580, 58.000], ["M9", 344.580, 92.000], ["M9", 344.580, 94.000], ["M9", 344.580, 96.000], ["M9", 344.580, 98.000], ["M9", 344.580, 100.000], ["M9", 344.580, 102.000], ["M9", 344.580, 104.000], ["M9", 344.580, 106.000], ["M9", 344.580, 108.000]]
