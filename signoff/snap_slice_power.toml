# written by scripts/power_sources.tcl from build/snap_top/3_pdn.odb
[power]
sources.VDD = [["M5", 94.272, 102.564], ["M5", 94.272, 107.964], ["M5", 94.272, 10.764], ["M5", 94.272, 16.164], ["M5", 94.272, 0.054], ["M5", 94.272, 21.564], ["M5", 94.272, 26.964], ["M5", 94.272, 32.364], ["M5", 94.272, 37.764], ["M5", 94.272, 43.164], ["M5", 94.272, 48.564], ["M5", 94.272, 53.964], ["M5", 94.272, 59.364], ["M5", 94.272, 64.764], ["M5", 94.272, 70.164], ["M5", 94.272, 5.364], ["M5", 94.272, 75.564], ["M5", 94.272, 80.964], ["M5", 94.272, 86.364], ["M5", 94.272, 91.764], ["M5", 94.272, 97.164], ["M5", 99.672, 102.564], ["M5", 99.672, 107.964], ["M5", 99.672, 10.764], ["M5", 99.672, 16.164], ["M5", 99.672, 0.054], ["M5", 99.672, 21.564], ["M5", 99.672, 26.964], ["M5", 99.672, 32.364], ["M5", 99.672, 37.764], ["M5", 99.672, 43.164], ["M5", 99.672, 48.564], ["M5", 99.672, 53.964], ["M5", 99.672, 59.364], ["M5", 99.672, 64.764], ["M5", 99.672, 70.164], ["M5", 99.672, 5.364], ["M5", 99.672, 75.564], ["M5", 99.672, 80.964], ["M5", 99.672, 86.364], ["M5", 99.672, 91.764], ["M5", 99.672, 97.164], ["M5", 105.072, 102.564], ["M5", 105.072, 107.964], ["M5", 105.072, 10.764], ["M5", 105.072, 16.164], ["M5", 105.072, 0.054], ["M5", 105.072, 21.564], ["M5", 105.072, 26.964], ["M5", 105.072, 32.364], ["M5", 105.072, 37.764], ["M5", 105.072, 43.164], ["M5", 105.072, 48.564], ["M5", 105.072, 53.964], ["M5", 105.072, 59.364], ["M5", 105.072, 64.764], ["M5", 105.072, 70.164], ["M5", 105.072, 5.364], ["M5", 105.072, 75.564], ["M5", 105.072, 80.964], ["M5", 105.072, 86.364], ["M5", 105.072, 91.764], ["M5", 105.072, 97.164], ["M5", 110.472, 102.564], ["M5", 110.472, 107.964], ["M5", 110.472, 10.764], ["M5", 110.472, 16.164], ["M5", 110.472, 0.054], ["M5", 110.472, 21.564], ["M5", 110.472, 26.964], ["M5", 110.472, 32.364], ["M5", 110.472, 37.764], ["M5", 110.472, 43.164], ["M5", 110.472, 48.564], ["M5", 110.472, 53.964], ["M5", 110.472, 59.364], ["M5", 110.472, 64.764], ["M5", 110.472, 70.164], ["M5", 110.472, 5.364], ["M5", 110.472, 75.564], ["M5", 110.472, 80.964], ["M5", 110.472, 86.364], ["M5", 110.472, 91.764], ["M5", 110.472, 97.164], ["M5", 115.872, 102.564], ["M5", 115.872, 107.964], ["M5", 115.872, 10.764], ["M5", 115.872, 16.164], ["M5", 115.872, 0.054], ["M5", 115.872, 21.564], ["M5", 115.872, 26.964], ["M5", 115.872, 32.364], ["M5", 115.872, 37.764], ["M5", 115.872, 43.164], ["M5", 115.872, 48.564], ["M5", 115.872, 53.964], ["M5", 115.872, 59.364], ["M5", 115.872, 64.764], ["M5", 115.872, 70.164], ["M5", 115.872, 5.364], ["M5", 115.872, 75.564], ["M5", 115.872, 80.964], ["M5", 115.872, 86.364], ["M5", 115.872, 91.764], ["M5", 115.872, 97.164], ["M5", 121.272, 102.564], ["M5", 121.272, 107.964], ["M5", 121.272, 10.764], ["M5", 121.272, 16.164], ["M5", 121.272, 0.054], ["M5", 121.272, 21.564], ["M5", 121.272, 26.964], ["M5", 121.272, 32.364], ["M5", 121.272, 37.764], ["M5", 121.272, 43.164], ["M5", 121.272, 48.564], ["M5", 121.272, 53.964], ["M5", 121.272, 59.364], ["M5", 121.272, 64.764], ["M5", 121.272, 70.164], ["M5", 121.272, 5.364], ["M5", 121.272, 75.564], ["M5", 121.272, 80.964], ["M5", 121.272, 86.364], ["M5", 121.272, 91.764], ["M5", 121.272, 97.164], ["M5", 126.672, 102.564], ["M5", 126.672, 107.964], ["M5", 126.672, 10.764], ["M5", 126.672, 16.164], ["M5", 126.672, 0.054], ["M5", 126.672, 21.564], ["M5", 126.672, 26.964], ["M5", 126.672, 32.364], ["M5", 126.672, 37.764], ["M5", 126.672, 43.164], ["M5", 126.672, 48.564], ["M5", 126.672, 53.964], ["M5", 126.672, 59.364], ["M5", 126.672, 64.764], ["M5", 126.672, 70.164], ["M5", 126.672, 5.364], ["M5", 126.672, 75.564], ["M5", 126.672, 80.964], ["M5", 126.672, 86.364], ["M5", 126.672, 91.764], ["M5", 126.672, 97.164], ["M5", 132.072, 102.564], ["M5", 132.072, 107.964], ["M5", 132.072, 10.764], ["M5", 132.072, 16.164], ["M5", 132.072, 0.054], ["M5", 132.072, 21.564], ["M5", 132.072, 26.964], ["M5", 132.072, 32.364], ["M5", 132.072, 37.764], ["M5", 132.072, 43.164], ["M5", 132.072, 48.564], ["M5", 132.072, 53.964], ["M5", 132.072, 59.364], ["M5", 132.072, 64.764], ["M5", 132.072, 70.164], ["M5", 132.072, 5.364], ["M5", 132.072, 75.564], ["M5", 132.072, 80.964], ["M5", 132.072, 86.364], ["M5", 132.072, 91.764], ["M5", 132.072, 97.164], ["M5", 7.872, 102.564], ["M5", 7.872, 107.964], ["M5", 7.872, 10.764], ["M5", 7.872, 16.164], ["M5", 7.872, 0.054], ["M5", 7.872, 21.564], ["M5", 7.872, 26.964], ["M5", 7.872, 32.364], ["M5", 7.872, 37.764], ["M5", 7.872, 43.164], ["M5", 7.872, 48.564], ["M5", 7.872, 53.964], ["M5", 7.872, 59.364], ["M5", 7.872, 64.764], ["M5", 7.872, 70.164], ["M5", 7.872, 5.364], ["M5", 7.872, 75.564], ["M5", 7.872, 80.964], ["M5", 7.872, 86.364], ["M5", 7.872, 91.764], ["M5", 7.872, 97.164], ["M5", 137.472, 102.564], ["M5", 137.472, 107.964], ["M5", 137.472, 10.764], ["M5", 137.472, 16.164], ["M5", 137.472, 0.054], ["M5", 137.472, 21.564], ["M5", 137.472, 26.964], ["M5", 137.472, 32.364], ["M5", 137.472, 37.764], ["M5", 137.472, 43.164], ["M5", 137.472, 48.564], ["M5", 137.472, 53.964], ["M5", 137.472, 59.364], ["M5", 137.472, 64.764], ["M5", 137.472, 70.164], ["M5", 137.472, 5.364], ["M5", 137.472, 75.564], ["M5", 137.472, 80.964], ["M5", 137.472, 86.364], ["M5", 137.472, 91.764], ["M5", 137.472, 97.164], ["M5", 142.872, 102.564], ["M5", 142.872, 107.964], ["M5", 142.872, 10.764], ["M5", 142.872, 16.164], ["M5", 142.872, 0.054], ["M5", 142.872, 21.564], ["M5", 142.872, 26.964], ["M5", 142.872, 32.364], ["M5", 142.872, 37.764], ["M5", 142.872, 43.164], ["M5", 142.872, 48.564], ["M5", 142.872, 53.964], ["M5", 142.872, 59.364], ["M5", 142.872, 64.764], ["M5", 142.872, 70.164], ["M5", 142.872, 5.364], ["M5", 142.872, 75.564], ["M5", 142.872, 80.964], ["M5", 142.872, 86.364], ["M5", 142.872, 91.764], ["M5", 142.872, 97.164], ["M5", 148.272, 102.564], ["M5", 148.272, 107.964], ["M5", 148.272, 10.764], ["M5", 148.272, 16.164], ["M5", 148.272, 0.054], ["M5", 148.272, 21.564], ["M5", 148.272, 26.964], ["M5", 148.272, 32.364], ["M5", 148.272, 37.764], ["M5", 148.272, 43.164], ["M5", 148.272, 48.564], ["M5", 148.272, 53.964], ["M5", 148.272, 59.364], ["M5", 148.272, 64.764], ["M5", 148.272, 70.164], ["M5", 148.272, 5.364], ["M5", 148.272, 75.564], ["M5", 148.272, 80.964], ["M5", 148.272, 86.364], ["M5", 148.272, 91.764], ["M5", 148.272, 97.164], ["M5", 13.272, 102.564], ["M5", 13.272, 107.964], ["M5", 13.272, 10.764], ["M5", 13.272, 16.164], ["M5", 13.272, 0.054], ["M5", 13.272, 21.564], ["M5", 13.272, 26.964], ["M5", 13.272, 32.364], ["M5", 13.272, 37.764], ["M5", 13.272, 43.164], ["M5", 13.272, 48.564], ["M5", 13.272, 53.964], ["M5", 13.272, 59.364], ["M5", 13.272, 64.764], ["M5", 13.272, 70.164], ["M5", 13.272, 5.364], ["M5", 13.272, 75.564], ["M5", 13.272, 80.964], ["M5", 13.272, 86.364], ["M5", 13.272, 91.764], ["M5", 13.272, 97.164], ["M5", 18.672, 102.564], ["M5", 18.672, 107.964], ["M5", 18.672, 10.764], ["M5", 18.672, 16.164], ["M5", 18.672, 0.054], ["M5", 18.672, 21.564], ["M5", 18.672, 26.964], ["M5", 18.672, 32.364], ["M5", 18.672, 37.764], ["M5", 18.672, 43.164], ["M5", 18.672, 48.564], ["M5", 18.672, 53.964], ["M5", 18.672, 59.364], ["M5", 18.672, 64.764], ["M5", 18.672, 70.164], ["M5", 18.672, 5.364], ["M5", 18.672, 75.564], ["M5", 18.672, 80.964], ["M5", 18.672, 86.364], ["M5", 18.672, 91.764], ["M5", 18.672, 97.164], ["M5", 24.072, 102.564], ["M5", 24.072, 107.964], ["M5", 24.072, 10.764], ["M5", 24.072, 16.164], ["M5", 24.072, 0.054], ["M5", 24.072, 21.564], ["M5", 24.072, 26.964], ["M5", 24.072, 32.364], ["M5", 24.072, 37.764], ["M5", 24.072, 43.164], ["M5", 24.072, 48.564], ["M5", 24.072, 53.964], ["M5", 24.072, 59.364], ["M5", 24.072, 64.764], ["M5", 24.072, 70.164], ["M5", 24.072, 5.364], ["M5", 24.072, 75.564], ["M5", 24.072, 80.964], ["M5", 24.072, 86.364], ["M5", 24.072, 91.764], ["M5", 24.072, 97.164], ["M5", 29.472, 102.564], ["M5", 29.472, 107.964], ["M5", 29.472, 10.764], ["M5", 29.472, 16.164], ["M5", 29.472, 0.054], ["M5", 29.472, 21.564], ["M5", 29.472, 26.964], ["M5", 29.472, 32.364], ["M5", 29.472, 37.764], ["M5", 29.472, 43.164], ["M5", 29.472, 48.564], ["M5", 29.472, 53.964], ["M5", 29.472, 59.364], ["M5", 29.472, 64.764], ["M5", 29.472, 70.164], ["M5", 29.472, 5.364], ["M5", 29.472, 75.564], ["M5", 29.472, 80.964], ["M5", 29.472, 86.364], ["M5", 29.472, 91.764], ["M5", 29.472, 97.164], ["M5", 34.872, 102.564], ["M5", 34.872, 107.964], ["M5", 34.872, 10.764], ["M5", 34.872, 16.164], ["M5", 34.872, 0.054], ["M5", 34.872, 21.564], ["M5", 34.872, 26.964], ["M5", 34.872, 32.364], ["M5", 34.872, 37.764], ["M5", 34.872, 43.164], ["M5", 34.872, 48.564], ["M5", 34.872, 53.964], ["M5", 34.872, 59.364], ["M5", 34.872, 64.764], ["M5", 34.872, 70.164], ["M5", 34.872, 5.364], ["M5", 34.872, 75.564], ["M5", 34.872, 80.964], ["M5", 34.872, 86.364], ["M5", 34.872, 91.764], ["M5", 34.872, 97.164], ["M5", 40.272, 102.564], ["M5", 40.272, 107.964], ["M5", 40.272, 10.764], ["M5", 40.272, 16.164], ["M5", 40.272, 0.054], ["M5", 40.272, 21.564], ["M5", 40.272, 26.964], ["M5", 40.272, 32.364], ["M5", 40.272, 37.764], ["M5", 40.272, 43.164], ["M5", 40.272, 48.564], ["M5", 40.272, 53.964], ["M5", 40.272, 59.364], ["M5", 40.272, 64.764], ["M5", 40.272, 70.164], ["M5", 40.272, 5.364], ["M5", 40.272, 75.564], ["M5", 40.272, 80.964], ["M5", 40.272, 86.364], ["M5", 40.272, 91.764], ["M5", 40.272, 97.164], ["M5", 45.672, 102.564], ["M5", 45.672, 107.964], ["M5", 45.672, 10.764], ["M5", 45.672, 16.164], ["M5", 45.672, 0.054], ["M5", 45.672, 21.564], ["M5", 45.672, 26.964], ["M5", 45.672, 32.364], ["M5", 45.672, 37.764], ["M5", 45.672, 43.164], ["M5", 45.672, 48.564], ["M5", 45.672, 53.964], ["M5", 45.672, 59.364], ["M5", 45.672, 64.764], ["M5", 45.672, 70.164], ["M5", 45.672, 5.364], ["M5", 45.672, 75.564], ["M5", 45.672, 80.964], ["M5", 45.672, 86.364], ["M5", 45.672, 91.764], ["M5", 45.672, 97.164], ["M5", 51.072, 102.564], ["M5", 51.072, 107.964], ["M5", 51.072, 10.764], ["M5", 51.072, 16.164], ["M5", 51.072, 0.054], ["M5", 51.072, 21.564], ["M5", 51.072, 26.964], ["M5", 51.072, 32.364], ["M5", 51.072, 37.764], ["M5", 51.072, 43.164], ["M5", 51.072, 48.564], ["M5", 51.072, 53.964], ["M5", 51.072, 59.364], ["M5", 51.072, 64.764], ["M5", 51.072, 70.164], ["M5", 51.072, 5.364], ["M5", 51.072, 75.564], ["M5", 51.072, 80.964], ["M5", 51.072, 86.364], ["M5", 51.072, 91.764], ["M5", 51.072, 97.164], ["M5", 56.472, 102.564], ["M5", 56.472, 107.964], ["M5", 56.472, 10.764], ["M5", 56.472, 16.164], ["M5", 56.472, 0.054], ["M5", 56.472, 21.564], ["M5", 56.472, 26.964], ["M5", 56.472, 32.364], ["M5", 56.472, 37.764], ["M5", 56.472, 43.164], ["M5", 56.472, 48.564], ["M5", 56.472, 53.964], ["M5", 56.472, 59.364], ["M5", 56.472, 64.764], ["M5", 56.472, 70.164], ["M5", 56.472, 5.364], ["M5", 56.472, 75.564], ["M5", 56.472, 80.964], ["M5", 56.472, 86.364], ["M5", 56.472, 91.764], ["M5", 56.472, 97.164], ["M5", 61.872, 102.564], ["M5", 61.872, 107.964], ["M5", 61.872, 10.764], ["M5", 61.872, 16.164], ["M5", 61.872, 0.054], ["M5", 61.872, 21.564], ["M5", 61.872, 26.964], ["M5", 61.872, 32.364], ["M5", 61.872, 37.764], ["M5", 61.872, 43.164], ["M5", 61.872, 48.564], ["M5", 61.872, 53.964], ["M5", 61.872, 59.364], ["M5", 61.872, 64.764], ["M5", 61.872, 70.164], ["M5", 61.872, 5.364], ["M5", 61.872, 75.564], ["M5", 61.872, 80.964], ["M5", 61.872, 86.364], ["M5", 61.872, 91.764], ["M5", 61.872, 97.164], ["M5", 67.272, 102.564], ["M5", 67.272, 107.964], ["M5", 67.272, 10.764], ["M5", 67.272, 16.164], ["M5", 67.272, 0.054], ["M5", 67.272, 21.564], ["M5", 67.272, 26.964], ["M5", 67.272, 32.364], ["M5", 67.272, 37.764], ["M5", 67.272, 43.164], ["M5", 67.272, 48.564], ["M5", 67.272, 53.964], ["M5", 67.272, 59.364], ["M5", 67.272, 64.764], ["M5", 67.272, 70.164], ["M5", 67.272, 5.364], ["M5", 67.272, 75.564], ["M5", 67.272, 80.964], ["M5", 67.272, 86.364], ["M5", 67.272, 91.764], ["M5", 67.272, 97.164], ["M5", 72.672, 102.564], ["M5", 72.672, 107.964], ["M5", 72.672, 10.764], ["M5", 72.672, 16.164], ["M5", 72.672, 0.054], ["M5", 72.672, 21.564], ["M5", 72.672, 26.964], ["M5", 72.672, 32.364], ["M5", 72.672, 37.764], ["M5", 72.672, 43.164], ["M5", 72.672, 48.564], ["M5", 72.672, 53.964], ["M5", 72.672, 59.364], ["M5", 72.672, 64.764], ["M5", 72.672, 70.164], ["M5", 72.672, 5.364], ["M5", 72.672, 75.564], ["M5", 72.672, 80.964], ["M5", 72.672, 86.364], ["M5", 72.672, 91.764], ["M5", 72.672, 97.164], ["M5", 78.072, 102.564], ["M5", 78.072, 107.964], ["M5", 78.072, 10.764], ["M5", 78.072, 16.164], ["M5", 78.072, 0.054], ["M5", 78.072, 21.564], ["M5", 78.072, 26.964], ["M5", 78.072, 32.364], ["M5", 78.072, 37.764], ["M5", 78.072, 43.164], ["M5", 78.072, 48.564], ["M5", 78.072, 53.964], ["M5", 78.072, 59.364], ["M5", 78.072, 64.764], ["M5", 78.072, 70.164], ["M5", 78.072, 5.364], ["M5", 78.072, 75.564], ["M5", 78.072, 80.964], ["M5", 78.072, 86.364], ["M5", 78.072, 91.764], ["M5", 78.072, 97.164], ["M5", 2.472, 102.564], ["M5", 2.472, 107.964], ["M5", 2.472, 10.764], ["M5", 2.472, 16.164], ["M5", 2.472, 0.054], ["M5", 2.472, 21.564], ["M5", 2.472, 26.964], ["M5", 2.472, 32.364], ["M5", 2.472, 37.764], ["M5", 2.472, 43.164], ["M5", 2.472, 48.564], ["M5", 2.472, 53.964], ["M5", 2.472, 59.364], ["M5", 2.472, 64.764], ["M5", 2.472, 70.164], ["M5", 2.472, 5.364], ["M5", 2.472, 75.564], ["M5", 2.472, 80.964], ["M5", 2.472, 86.364], ["M5", 2.472, 91.764], ["M5", 2.472, 97.164], ["M5", 83.472, 102.564], ["M5", 83.472, 107.964], ["M5", 83.472, 10.764], ["M5", 83.472, 16.164], ["M5", 83.472, 0.054], ["M5", 83.472, 21.564], ["M5", 83.472, 26.964], ["M5", 83.472, 32.364], ["M5", 83.472, 37.764], ["M5", 83.472, 43.164], ["M5", 83.472, 48.564], ["M5", 83.472, 53.964], ["M5", 83.472, 59.364], ["M5", 83.472, 64.764], ["M5", 83.472, 70.164], ["M5", 83.472, 5.364], ["M5", 83.472, 75.564], ["M5", 83.472, 80.964], ["M5", 83.472, 86.364], ["M5", 83.472, 91.764], ["M5", 83.472, 97.164], ["M5", 88.872, 102.564], ["M5", 88.872, 107.964], ["M5", 88.872, 10.764], ["M5", 88.872, 16.164], ["M5", 88.872, 0.054], ["M5", 88.872, 21.564], ["M5", 88.872, 26.964], ["M5", 88.872, 32.364], ["M5", 88.872, 37.764], ["M5", 88.872, 43.164], ["M5", 88.872, 48.564], ["M5", 88.872, 53.964], ["M5", 88.872, 59.364], ["M5", 88.872, 64.764], ["M5", 88.872, 70.164], ["M5", 88.872, 5.364], ["M5", 88.872, 75.564], ["M5", 88.872, 80.964], ["M5", 88.872, 86.364], ["M5", 88.872, 91.764], ["M5", 88.872, 97.164]]
sources.VSS = [["M5", 94.080, 102.180], ["M5", 94.080, 107.580], ["M5", 94.080, 10.380], ["M5", 94.080, 15.780], ["M5", 94.080, 21.180], ["M5", 94.080, 26.580], ["M5", 94.080, 31.980], ["M5", 94.080, 37.380], ["M5", 94.080, 42.780], ["M5", 94.080, 48.180], ["M5", 94.080, 53.580], ["M5", 94.080, 58.980], ["M5", 94.080, 64.380], ["M5", 94.080, 4.980], ["M5", 94.080, 69.780], ["M5", 94.080, 75.180], ["M5", 94.080, 80.580], ["M5", 94.080, 85.980], ["M5", 94.080, 91.380], ["M5", 94.080, 96.780], ["M5", 99.480, 102.180], ["M5", 99.480, 107.580], ["M5", 99.480, 10.380], ["M5", 99.480, 15.780], ["M5", 99.480, 21.180], ["M5", 99.480, 26.580], ["M5", 99.480, 31.980], ["M5", 99.480, 37.380], ["M5", 99.480, 42.780], ["M5", 99.480, 48.180], ["M5", 99.480, 53.580], ["M5", 99.480, 58.980], ["M5", 99.480, 64.380], ["M5", 99.480, 4.980], ["M5", 99.480, 69.780], ["M5", 99.480, 75.180], ["M5", 99.480, 80.580], ["M5", 99.480, 85.980], ["M5", 99.480, 91.380], ["M5", 99.480, 96.780], ["M5", 104.880, 102.180], ["M5", 104.880, 107.580], ["M5", 104.880, 10.380], ["M5", 104.880, 15.780], ["M5", 104.880, 21.180], ["M5", 104.880, 26.580], ["M5", 104.880, 31.980], ["M5", 104.880, 37.380], ["M5", 104.880, 42.780], ["M5", 104.880, 48.180], ["M5", 104.880, 53.580], ["M5", 104.880, 58.980], ["M5", 104.880, 64.380], ["M5", 104.880, 4.980], ["M5", 104.880, 69.780], ["M5", 104.880, 75.180], ["M5", 104.880, 80.580], ["M5", 104.880, 85.980], ["M5", 104.880, 91.380], ["M5", 104.880, 96.780], ["M5", 110.280, 102.180], ["M5", 110.280, 107.580], ["M5", 110.280, 10.380], ["M5", 110.280, 15.780], ["M5", 110.280, 21.180], ["M5", 110.280, 26.580], ["M5", 110.280, 31.980], ["M5", 110.280, 37.380], ["M5", 110.280, 42.780], ["M5", 110.280, 48.180], ["M5", 110.280, 53.580], ["M5", 110.280, 58.980], ["M5", 110.280, 64.380], ["M5", 110.280, 4.980], ["M5", 110.280, 69.780], ["M5", 110.280, 75.180], ["M5", 110.280, 80.580], ["M5", 110.280, 85.980], ["M5", 110.280, 91.380], ["M5", 110.280, 96.780], ["M5", 115.680, 102.180], ["M5", 115.680, 107.580], ["M5", 115.680, 10.380], ["M5", 115.680, 15.780], ["M5", 115.680, 21.180], ["M5", 115.680, 26.580], ["M5", 115.680, 31.980], ["M5", 115.680, 37.380], ["M5", 115.680, 42.780], ["M5", 115.680, 48.180], ["M5", 115.680, 53.580], ["M5", 115.680, 58.980], ["M5", 115.680, 64.380], ["M5", 115.680, 4.980], ["M5", 115.680, 69.780], ["M5", 115.680, 75.180], ["M5", 115.680, 80.580], ["M5", 115.680, 85.980], ["M5", 115.680, 91.380], ["M5", 115.680, 96.780], ["M5", 121.080, 102.180], ["M5", 121.080, 107.580], ["M5", 121.080, 10.380], ["M5", 121.080, 15.780], ["M5", 121.080, 21.180], ["M5", 121.080, 26.580], ["M5", 121.080, 31.980], ["M5", 121.080, 37.380], ["M5", 121.080, 42.780], ["M5", 121.080, 48.180], ["M5", 121.080, 53.580], ["M5", 121.080, 58.980], ["M5", 121.080, 64.380], ["M5", 121.080, 4.980], ["M5", 121.080, 69.780], ["M5", 121.080, 75.180], ["M5", 121.080, 80.580], ["M5", 121.080, 85.980], ["M5", 121.080, 91.380], ["M5", 121.080, 96.780], ["M5", 126.480, 102.180], ["M5", 126.480, 107.580], ["M5", 126.480, 10.380], ["M5", 126.480, 15.780], ["M5", 126.480, 21.180], ["M5", 126.480, 26.580], ["M5", 126.480, 31.980], ["M5", 126.480, 37.380], ["M5", 126.480, 42.780], ["M5", 126.480, 48.180], ["M5", 126.480, 53.580], ["M5", 126.480, 58.980], ["M5", 126.480, 64.380], ["M5", 126.480, 4.980], ["M5", 126.480, 69.780], ["M5", 126.480, 75.180], ["M5", 126.480, 80.580], ["M5", 126.480, 85.980], ["M5", 126.480, 91.380], ["M5", 126.480, 96.780], ["M5", 7.680, 102.180], ["M5", 7.680, 107.580], ["M5", 7.680, 10.380], ["M5", 7.680, 15.780], ["M5", 7.680, 21.180], ["M5", 7.680, 26.580], ["M5", 7.680, 31.980], ["M5", 7.680, 37.380], ["M5", 7.680, 42.780], ["M5", 7.680, 48.180], ["M5", 7.680, 53.580], ["M5", 7.680, 58.980], ["M5", 7.680, 64.380], ["M5", 7.680, 4.980], ["M5", 7.680, 69.780], ["M5", 7.680, 75.180], ["M5", 7.680, 80.580], ["M5", 7.680, 85.980], ["M5", 7.680, 91.380], ["M5", 7.680, 96.780], ["M5", 131.880, 102.180], ["M5", 131.880, 107.580], ["M5", 131.880, 10.380], ["M5", 131.880, 15.780], ["M5", 131.880, 21.180], ["M5", 131.880, 26.580], ["M5", 131.880, 31.980], ["M5", 131.880, 37.380], ["M5", 131.880, 42.780], ["M5", 131.880, 48.180], ["M5", 131.880, 53.580], ["M5", 131.880, 58.980], ["M5", 131.880, 64.380], ["M5", 131.880, 4.980], ["M5", 131.880, 69.780], ["M5", 131.880, 75.180], ["M5", 131.880, 80.580], ["M5", 131.880, 85.980], ["M5", 131.880, 91.380], ["M5", 131.880, 96.780], ["M5", 137.280, 102.180], ["M5", 137.280, 107.580], ["M5", 137.280, 10.380], ["M5", 137.280, 15.780], ["M5", 137.280, 21.180], ["M5", 137.280, 26.580], ["M5", 137.280, 31.980], ["M5", 137.280, 37.380], ["M5", 137.280, 42.780], ["M5", 137.280, 48.180], ["M5", 137.280, 53.580], ["M5", 137.280, 58.980], ["M5", 137.280, 64.380], ["M5", 137.280, 4.980], ["M5", 137.280, 69.780], ["M5", 137.280, 75.180], ["M5", 137.280, 80.580], ["M5", 137.280, 85.980], ["M5", 137.280, 91.380], ["M5", 137.280, 96.780], ["M5", 142.680, 102.180], ["M5", 142.680, 107.580], ["M5", 142.680, 10.380], ["M5", 142.680, 15.780], ["M5", 142.680, 21.180], ["M5", 142.680, 26.580], ["M5", 142.680, 31.980], ["M5", 142.680, 37.380], ["M5", 142.680, 42.780], ["M5", 142.680, 48.180], ["M5", 142.680, 53.580], ["M5", 142.680, 58.980], ["M5", 142.680, 64.380], ["M5", 142.680, 4.980], ["M5", 142.680, 69.780], ["M5", 142.680, 75.180], ["M5", 142.680, 80.580], ["M5", 142.680, 85.980], ["M5", 142.680, 91.380], ["M5", 142.680, 96.780], ["M5", 148.080, 102.180], ["M5", 148.080, 107.580], ["M5", 148.080, 10.380], ["M5", 148.080, 15.780], ["M5", 148.080, 21.180], ["M5", 148.080, 26.580], ["M5", 148.080, 31.980], ["M5", 148.080, 37.380], ["M5", 148.080, 42.780], ["M5", 148.080, 48.180], ["M5", 148.080, 53.580], ["M5", 148.080, 58.980], ["M5", 148.080, 64.380], ["M5", 148.080, 4.980], ["M5", 148.080, 69.780], ["M5", 148.080, 75.180], ["M5", 148.080, 80.580], ["M5", 148.080, 85.980], ["M5", 148.080, 91.380], ["M5", 148.080, 96.780], ["M5", 13.080, 102.180], ["M5", 13.080, 107.580], ["M5", 13.080, 10.380], ["M5", 13.080, 15.780], ["M5", 13.080, 21.180], ["M5", 13.080, 26.580], ["M5", 13.080, 31.980], ["M5", 13.080, 37.380], ["M5", 13.080, 42.780], ["M5", 13.080, 48.180], ["M5", 13.080, 53.580], ["M5", 13.080, 58.980], ["M5", 13.080, 64.380], ["M5", 13.080, 4.980], ["M5", 13.080, 69.780], ["M5", 13.080, 75.180], ["M5", 13.080, 80.580], ["M5", 13.080, 85.980], ["M5", 13.080, 91.380], ["M5", 13.080, 96.780], ["M5", 18.480, 102.180], ["M5", 18.480, 107.580], ["M5", 18.480, 10.380], ["M5", 18.480, 15.780], ["M5", 18.480, 21.180], ["M5", 18.480, 26.580], ["M5", 18.480, 31.980], ["M5", 18.480, 37.380], ["M5", 18.480, 42.780], ["M5", 18.480, 48.180], ["M5", 18.480, 53.580], ["M5", 18.480, 58.980], ["M5", 18.480, 64.380], ["M5", 18.480, 4.980], ["M5", 18.480, 69.780], ["M5", 18.480, 75.180], ["M5", 18.480, 80.580], ["M5", 18.480, 85.980], ["M5", 18.480, 91.380], ["M5", 18.480, 96.780], ["M5", 23.880, 102.180], ["M5", 23.880, 107.580], ["M5", 23.880, 10.380], ["M5", 23.880, 15.780], ["M5", 23.880, 21.180], ["M5", 23.880, 26.580], ["M5", 23.880, 31.980], ["M5", 23.880, 37.380], ["M5", 23.880, 42.780], ["M5", 23.880, 48.180], ["M5", 23.880, 53.580], ["M5", 23.880, 58.980], ["M5", 23.880, 64.380], ["M5", 23.880, 4.980], ["M5", 23.880, 69.780], ["M5", 23.880, 75.180], ["M5", 23.880, 80.580], ["M5", 23.880, 85.980], ["M5", 23.880, 91.380], ["M5", 23.880, 96.780], ["M5", 29.280, 102.180], ["M5", 29.280, 107.580], ["M5", 29.280, 10.380], ["M5", 29.280, 15.780], ["M5", 29.280, 21.180], ["M5", 29.280, 26.580], ["M5", 29.280, 31.980], ["M5", 29.280, 37.380], ["M5", 29.280, 42.780], ["M5", 29.280, 48.180], ["M5", 29.280, 53.580], ["M5", 29.280, 58.980], ["M5", 29.280, 64.380], ["M5", 29.280, 4.980], ["M5", 29.280, 69.780], ["M5", 29.280, 75.180], ["M5", 29.280, 80.580], ["M5", 29.280, 85.980], ["M5", 29.280, 91.380], ["M5", 29.280, 96.780], ["M5", 34.680, 102.180], ["M5", 34.680, 107.580], ["M5", 34.680, 10.380], ["M5", 34.680, 15.780], ["M5", 34.680, 21.180], ["M5", 34.680, 26.580], ["M5", 34.680, 31.980], ["M5", 34.680, 37.380], ["M5", 34.680, 42.780], ["M5", 34.680, 48.180], ["M5", 34.680, 53.580], ["M5", 34.680, 58.980], ["M5", 34.680, 64.380], ["M5", 34.680, 4.980], ["M5", 34.680, 69.780], ["M5", 34.680, 75.180], ["M5", 34.680, 80.580], ["M5", 34.680, 85.980], ["M5", 34.680, 91.380], ["M5", 34.680, 96.780], ["M5", 40.080, 102.180], ["M5", 40.080, 107.580], ["M5", 40.080, 10.380], ["M5", 40.080, 15.780], ["M5", 40.080, 21.180], ["M5", 40.080, 26.580], ["M5", 40.080, 31.980], ["M5", 40.080, 37.380], ["M5", 40.080, 42.780], ["M5", 40.080, 48.180], ["M5", 40.080, 53.580], ["M5", 40.080, 58.980], ["M5", 40.080, 64.380], ["M5", 40.080, 4.980], ["M5", 40.080, 69.780], ["M5", 40.080, 75.180], ["M5", 40.080, 80.580], ["M5", 40.080, 85.980], ["M5", 40.080, 91.380], ["M5", 40.080, 96.780], ["M5", 45.480, 102.180], ["M5", 45.480, 107.580], ["M5", 45.480, 10.380], ["M5", 45.480, 15.780], ["M5", 45.480, 21.180], ["M5", 45.480, 26.580], ["M5", 45.480, 31.980], ["M5", 45.480, 37.380], ["M5", 45.480, 42.780], ["M5", 45.480, 48.180], ["M5", 45.480, 53.580], ["M5", 45.480, 58.980], ["M5", 45.480, 64.380], ["M5", 45.480, 4.980], ["M5", 45.480, 69.780], ["M5", 45.480, 75.180], ["M5", 45.480, 80.580], ["M5", 45.480, 85.980], ["M5", 45.480, 91.380], ["M5", 45.480, 96.780], ["M5", 50.880, 102.180], ["M5", 50.880, 107.580], ["M5", 50.880, 10.380], ["M5", 50.880, 15.780], ["M5", 50.880, 21.180], ["M5", 50.880, 26.580], ["M5", 50.880, 31.980], ["M5", 50.880, 37.380], ["M5", 50.880, 42.780], ["M5", 50.880, 48.180], ["M5", 50.880, 53.580], ["M5", 50.880, 58.980], ["M5", 50.880, 64.380], ["M5", 50.880, 4.980], ["M5", 50.880, 69.780], ["M5", 50.880, 75.180], ["M5", 50.880, 80.580], ["M5", 50.880, 85.980], ["M5", 50.880, 91.380], ["M5", 50.880, 96.780], ["M5", 56.280, 102.180], ["M5", 56.280, 107.580], ["M5", 56.280, 10.380], ["M5", 56.280, 15.780], ["M5", 56.280, 21.180], ["M5", 56.280, 26.580], ["M5", 56.280, 31.980], ["M5", 56.280, 37.380], ["M5", 56.280, 42.780], ["M5", 56.280, 48.180], ["M5", 56.280, 53.580], ["M5", 56.280, 58.980], ["M5", 56.280, 64.380], ["M5", 56.280, 4.980], ["M5", 56.280, 69.780], ["M5", 56.280, 75.180], ["M5", 56.280, 80.580], ["M5", 56.280, 85.980], ["M5", 56.280, 91.380], ["M5", 56.280, 96.780], ["M5", 61.680, 102.180], ["M5", 61.680, 107.580], ["M5", 61.680, 10.380], ["M5", 61.680, 15.780], ["M5", 61.680, 21.180], ["M5", 61.680, 26.580], ["M5", 61.680, 31.980], ["M5", 61.680, 37.380], ["M5", 61.680, 42.780], ["M5", 61.680, 48.180], ["M5", 61.680, 53.580], ["M5", 61.680, 58.980], ["M5", 61.680, 64.380], ["M5", 61.680, 4.980], ["M5", 61.680, 69.780], ["M5", 61.680, 75.180], ["M5", 61.680, 80.580], ["M5", 61.680, 85.980], ["M5", 61.680, 91.380], ["M5", 61.680, 96.780], ["M5", 67.080, 102.180], ["M5", 67.080, 107.580], ["M5", 67.080, 10.380], ["M5", 67.080, 15.780], ["M5", 67.080, 21.180], ["M5", 67.080, 26.580], ["M5", 67.080, 31.980], ["M5", 67.080, 37.380], ["M5", 67.080, 42.780], ["M5", 67.080, 48.180], ["M5", 67.080, 53.580], ["M5", 67.080, 58.980], ["M5", 67.080, 64.380], ["M5", 67.080, 4.980], ["M5", 67.080, 69.780], ["M5", 67.080, 75.180], ["M5", 67.080, 80.580], ["M5", 67.080, 85.980], ["M5", 67.080, 91.380], ["M5", 67.080, 96.780], ["M5", 72.480, 102.180], ["M5", 72.480, 107.580], ["M5", 72.480, 10.380], ["M5", 72.480, 15.780], ["M5", 72.480, 21.180], ["M5", 72.480, 26.580], ["M5", 72.480, 31.980], ["M5", 72.480, 37.380], ["M5", 72.480, 42.780], ["M5", 72.480, 48.180], ["M5", 72.480, 53.580], ["M5", 72.480, 58.980], ["M5", 72.480, 64.380], ["M5", 72.480, 4.980], ["M5", 72.480, 69.780], ["M5", 72.480, 75.180], ["M5", 72.480, 80.580], ["M5", 72.480, 85.980], ["M5", 72.480, 91.380], ["M5", 72.480, 96.780], ["M5", 2.280, 102.180], ["M5", 2.280, 107.580], ["M5", 2.280, 10.380], ["M5", 2.280, 15.780], ["M5", 2.280, 21.180], ["M5", 2.280, 26.580], ["M5", 2.280, 31.980], ["M5", 2.280, 37.380], ["M5", 2.280, 42.780], ["M5", 2.280, 48.180], ["M5", 2.280, 53.580], ["M5", 2.280, 58.980], ["M5", 2.280, 64.380], ["M5", 2.280, 4.980], ["M5", 2.280, 69.780], ["M5", 2.280, 75.180], ["M5", 2.280, 80.580], ["M5", 2.280, 85.980], ["M5", 2.280, 91.380], ["M5", 2.280, 96.780], ["M5", 77.880, 102.180], ["M5", 77.880, 107.580], ["M5", 77.880, 10.380], ["M5", 77.880, 15.780], ["M5", 77.880, 21.180], ["M5", 77.880, 26.580], ["M5", 77.880, 31.980], ["M5", 77.880, 37.380], ["M5", 77.880, 42.780], ["M5", 77.880, 48.180], ["M5", 77.880, 53.580], ["M5", 77.880, 58.980], ["M5", 77.880, 64.380], ["M5", 77.880, 4.980], ["M5", 77.880, 69.780], ["M5", 77.880, 75.180], ["M5", 77.880, 80.580], ["M5", 77.880, 85.980], ["M5", 77.880, 91.380], ["M5", 77.880, 96.780], ["M5", 83.280, 102.180], ["M5", 83.280, 107.580], ["M5", 83.280, 10.380], ["M5", 83.280, 15.780], ["M5", 83.280, 21.180], ["M5", 83.280, 26.580], ["M5", 83.280, 31.980], ["M5", 83.280, 37.380], ["M5", 83.280, 42.780], ["M5", 83.280, 48.180], ["M5", 83.280, 53.580], ["M5", 83.280, 58.980], ["M5", 83.280, 64.380], ["M5", 83.280, 4.980], ["M5", 83.280, 69.780], ["M5", 83.280, 75.180], ["M5", 83.280, 80.580], ["M5", 83.280, 85.980], ["M5", 83.280, 91.380], ["M5", 83.280, 96.780], ["M5", 88.680, 102.180], ["M5", 88.680, 107.580], ["M5", 88.680, 10.380], ["M5", 88.680, 15.780], ["M5", 88.680, 21.180], ["M5", 88.680, 26.580], ["M5", 88.680, 31.980], ["M5", 88.680, 37.380], ["M5", 88.680, 42.780], ["M5", 88.680, 48.180], ["M5", 88.680, 53.580], ["M5", 88.680, 58.980], ["M5", 88.680, 64.380], ["M5", 88.680, 4.980], ["M5", 88.680, 69.780], ["M5", 88.680, 75.180], ["M5", 88.680, 80.580], ["M5", 88.680, 85.980], ["M5", 88.680, 91.380], ["M5", 88.680, 96.780]]
