# Written by python3 scripts/power_sources.py --def build/pqi7/final/pqi7.def --out signoff/pqi7.power.toml
# M7 straps under the chip's M8 straps (2 um wide, in pairs every 40 um): VDD at
# y = 18 um and VSS at y = 22 um, then every 40 um of height

[power]
sources.VDD = [
  ["M7", 5.788, 18.000],
  ["M7", 5.788, 58.000],
  ["M7", 5.788, 98.000],
  ["M7", 5.788, 138.000],
  ["M7", 5.788, 178.000],
  ["M7", 5.788, 218.000],
  ["M7", 5.788, 258.000],
  ["M7", 5.788, 298.000],
  ["M7", 5.788, 338.000],
  ["M7", 5.788, 378.000],
  ["M7", 5.788, 418.000],
  ["M7", 5.788, 458.000],
  ["M7", 5.788, 498.000],
  ["M7", 5.788, 538.000],
  ["M7", 5.788, 578.000],
  ["M7", 5.788, 618.000],
  ["M7", 11.188, 18.000],
  ["M7", 11.188, 58.000],
  ["M7", 11.188, 98.000],
  ["M7", 11.188, 138.000],
  ["M7", 11.188, 178.000],
  ["M7", 11.188, 218.000],
  ["M7", 11.188, 258.000],
  ["M7", 11.188, 298.000],
  ["M7", 11.188, 338.000],
  ["M7", 11.188, 378.000],
  ["M7", 11.188, 418.000],
  ["M7", 11.188, 458.000],
  ["M7", 11.188, 498.000],
  ["M7", 11.188, 538.000],
  ["M7", 11.188, 578.000],
  ["M7", 11.188, 618.000],
  ["M7", 16.588, 18.000],
  ["M7", 16.588, 58.000],
  ["M7", 16.588, 98.000],
  ["M7", 16.588, 138.000],
  ["M7", 16.588, 178.000],
  ["M7", 16.588, 218.000],
  ["M7", 16.588, 258.000],
  ["M7", 16.588, 298.000],
  ["M7", 16.588, 338.000],
  ["M7", 16.588, 378.000],
  ["M7", 16.588, 418.000],
  ["M7", 16.588, 458.000],
  ["M7", 16.588, 498.000],
  ["M7", 16.588, 538.000],
  ["M7", 16.588, 578.000],
  ["M7", 16.588, 618.000],
  ["M7", 21.988, 18.000],
  ["M7", 21.988, 58.000],
  ["M7", 21.988, 98.000],
  ["M7", 21.988, 138.000],
  ["M7", 21.988, 178.000],
  ["M7", 21.988, 218.000],
  ["M7", 21.988, 258.000],
  ["M7", 21.988, 298.000],
  ["M7", 21.988, 338.000],
  ["M7", 21.988, 378.000],
  ["M7", 21.988, 418.000],
  ["M7", 21.988, 458.000],
  ["M7", 21.988, 498.000],
  ["M7", 21.988, 538.000],
  ["M7", 21.988, 578.000],
  ["M7", 21.988, 618.000],
  ["M7", 27.388, 18.000],
  ["M7", 27.388, 58.000],
  ["M7", 27.388, 98.000],
  ["M7", 27.388, 138.000],
  ["M7", 27.388, 178.000],
  ["M7", 27.388, 218.000],
  ["M7", 27.388, 258.000],
  ["M7", 27.388, 298.000],
  ["M7", 27.388, 338.000],
  ["M7", 27.388, 378.000],
  ["M7", 27.388, 418.000],
  ["M7", 27.388, 458.000],
  ["M7", 27.388, 498.000],
  ["M7", 27.388, 538.000],
  ["M7", 27.388, 578.000],
  ["M7", 27.388, 618.000],
  ["M7", 32.788, 18.000],
  ["M7", 32.788, 58.000],
  ["M7", 32.788, 98.000],
  ["M7", 32.788, 138.000],
  ["M7", 32.788, 178.000],
  ["M7", 32.788, 218.000],
  ["M7", 32.788, 258.000],
  ["M7", 32.788, 298.000],
  ["M7", 32.788, 338.000],
  ["M7", 32.788, 378.000],
  ["M7", 32.788, 418.000],
  ["M7", 32.788, 458.000],
  ["M7", 32.788, 498.000],
  ["M7", 32.788, 538.000],
  ["M7", 32.788, 578.000],
  ["M7", 32.788, 618.000],
  ["M7", 38.188, 18.000],
  ["M7", 38.188, 58.000],
  ["M7", 38.188, 98.000],
  ["M7", 38.188, 138.000],
  ["M7", 38.188, 178.000],
  ["M7", 38.188, 218.000],
  ["M7", 38.188, 258.000],
  ["M7", 38.188, 298.000],
  ["M7", 38.188, 338.000],
  ["M7", 38.188, 378.000],
  ["M7", 38.188, 418.000],
  ["M7", 38.188, 458.000],
  ["M7", 38.188, 498.000],
  ["M7", 38.188, 538.000],
  ["M7", 38.188, 578.000],
  ["M7", 38.188, 618.000],
  ["M7", 43.588, 18.000],
  ["M7", 43.588, 58.000],
  ["M7", 43.588, 98.000],
  ["M7", 43.588, 138.000],
  ["M7", 43.588, 178.000],
  ["M7", 43.588, 218.000],
  ["M7", 43.588, 258.000],
  ["M7", 43.588, 298.000],
  ["M7", 43.588, 338.000],
  ["M7", 43.588, 378.000],
  ["M7", 43.588, 418.000],
  ["M7", 43.588, 458.000],
  ["M7", 43.588, 498.000],
  ["M7", 43.588, 538.000],
  ["M7", 43.588, 578.000],
  ["M7", 43.588, 618.000],
  ["M7", 48.988, 18.000],
  ["M7", 48.988, 58.000],
  ["M7", 48.988, 98.000],
  ["M7", 48.988, 138.000],
  ["M7", 48.988, 178.000],
  ["M7", 48.988, 218.000],
  ["M7", 48.988, 258.000],
  ["M7", 48.988, 298.000],
  ["M7", 48.988, 338.000],
  ["M7", 48.988, 378.000],
  ["M7", 48.988, 418.000],
  ["M7", 48.988, 458.000],
  ["M7", 48.988, 498.000],
  ["M7", 48.988, 538.000],
  ["M7", 48.988, 578.000],
  ["M7", 48.988, 618.000],
  ["M7", 54.388, 18.000],
  ["M7", 54.388, 58.000],
  ["M7", 54.388, 98.000],
  ["M7", 54.388, 138.000],
  ["M7", 54.388, 178.000],
  ["M7", 54.388, 218.000],
  ["M7", 54.388, 258.000],
  ["M7", 54.388, 298.000],
  ["M7", 54.388, 338.000],
  ["M7", 54.388, 378.000],
  ["M7", 54.388, 418.000],
  ["M7", 54.388, 458.000],
  ["M7", 54.388, 498.000],
  ["M7", 54.388, 538.000],
  ["M7", 54.388, 578.000],
  ["M7", 54.388, 618.000],
  ["M7", 59.788, 18.000],
  ["M7", 59.788, 58.000],
  ["M7", 59.788, 98.000],
  ["M7", 59.788, 138.000],
  ["M7", 59.788, 178.000],
  ["M7", 59.788, 218.000],
  ["M7", 59.788, 258.000],
  ["M7", 59.788, 298.000],
  ["M7", 59.788, 338.000],
  ["M7", 59.788, 378.000],
  ["M7", 59.788, 418.000],
  ["M7", 59.788, 458.000],
  ["M7", 59.788, 498.000],
  ["M7", 59.788, 538.000],
  ["M7", 59.788, 578.000],
  ["M7", 59.788, 618.000],
  ["M7", 65.188, 18.000],
  ["M7", 65.188, 58.000],
  ["M7", 65.188, 98.000],
  ["M7", 65.188, 138.000],
  ["M7", 65.188, 178.000],
  ["M7", 65.188, 218.000],
  ["M7", 65.188, 258.000],
  ["M7", 65.188, 298.000],
  ["M7", 65.188, 338.000],
  ["M7", 65.188, 378.000],
  ["M7", 65.188, 418.000],
  ["M7", 65.188, 458.000],
  ["M7", 65.188, 498.000],
  ["M7", 65.188, 538.000],
  ["M7", 65.188, 578.000],
  ["M7", 65.188, 618.000],
  ["M7", 70.588, 18.000],
  ["M7", 70.588, 58.000],
  ["M7", 70.588, 98.000],
  ["M7", 70.588, 138.000],
  ["M7", 70.588, 178.000],
  ["M7", 70.588, 218.000],
  ["M7", 70.588, 258.000],
  ["M7", 70.588, 298.000],
  ["M7", 70.588, 338.000],
  ["M7", 70.588, 378.000],
  ["M7", 70.588, 418.000],
  ["M7", 70.588, 458.000],
  ["M7", 70.588, 498.000],
  ["M7", 70.588, 538.000],
  ["M7", 70.588, 578.000],
  ["M7", 70.588, 618.000],
  ["M7", 75.988, 18.000],
  ["M7", 75.988, 58.000],
  ["M7", 75.988, 98.000],
  ["M7", 75.988, 138.000],
  ["M7", 75.988, 178.000],
  ["M7", 75.988, 218.000],
  ["M7", 75.988, 258.000],
  ["M7", 75.988, 298.000],
  ["M7", 75.988, 338.000],
  ["M7", 75.988, 378.000],
  ["M7", 75.988, 418.000],
  ["M7", 75.988, 458.000],
  ["M7", 75.988, 498.000],
  ["M7", 75.988, 538.000],
  ["M7", 75.988, 578.000],
  ["M7", 75.988, 618.000],
  ["M7", 81.388, 18.000],
  ["M7", 81.388, 58.000],
  ["M7", 81.388, 98.000],
  ["M7", 81.388, 138.000],
  ["M7", 81.388, 178.000],
  ["M7", 81.388, 218.000],
  ["M7", 81.388, 258.000],
  ["M7", 81.388, 298.000],
  ["M7", 81.388, 338.000],
  ["M7", 81.388, 378.000],
  ["M7", 81.388, 418.000],
  ["M7", 81.388, 458.000],
  ["M7", 81.388, 498.000],
  ["M7", 81.388, 538.000],
  ["M7", 81.388, 578.000],
  ["M7", 81.388, 618.000],
  ["M7", 86.788, 18.000],
  ["M7", 86.788, 58.000],
  ["M7", 86.788, 98.000],
  ["M7", 86.788, 138.000],
  ["M7", 86.788, 178.000],
  ["M7", 86.788, 218.000],
  ["M7", 86.788, 258.000],
  ["M7", 86.788, 298.000],
  ["M7", 86.788, 338.000],
  ["M7", 86.788, 378.000],
  ["M7", 86.788, 418.000],
  ["M7", 86.788, 458.000],
  ["M7", 86.788, 498.000],
  ["M7", 86.788, 538.000],
  ["M7", 86.788, 578.000],
  ["M7", 86.788, 618.000],
  ["M7", 92.188, 18.000],
  ["M7", 92.188, 58.000],
  ["M7", 92.188, 98.000],
  ["M7", 92.188, 138.000],
  ["M7", 92.188, 178.000],
  ["M7", 92.188, 218.000],
  ["M7", 92.188, 258.000],
  ["M7", 92.188, 298.000],
  ["M7", 92.188, 338.000],
  ["M7", 92.188, 378.000],
  ["M7", 92.188, 418.000],
  ["M7", 92.188, 458.000],
  ["M7", 92.188, 498.000],
  ["M7", 92.188, 538.000],
  ["M7", 92.188, 578.000],
  ["M7", 92.188, 618.000],
  ["M7", 97.588, 18.000],
  ["M7", 97.588, 58.000],
  ["M7", 97.588, 98.000],
  ["M7", 97.588, 138.000],
  ["M7", 97.588, 178.000],
  ["M7", 97.588, 218.000],
  ["M7", 97.588, 258.000],
  ["M7", 97.588, 298.000],
  ["M7", 97.588, 338.000],
  ["M7", 97.588, 378.000],
  ["M7", 97.588, 418.000],
  ["M7", 97.588, 458.000],
  ["M7", 97.588, 498.000],
  ["M7", 97.588, 538.000],
  ["M7", 97.588, 578.000],
  ["M7", 97.588, 618.000],
  ["M7", 102.988, 18.000],
  ["M7", 102.988, 58.000],
  ["M7", 102.988, 98.000],
  ["M7", 102.988, 138.000],
  ["M7", 102.988, 178.000],
  ["M7", 102.988, 218.000],
  ["M7", 102.988, 258.000],
  ["M7", 102.988, 298.000],
  ["M7", 102.988, 338.000],
  ["M7", 102.988, 378.000],
  ["M7", 102.988, 418.000],
  ["M7", 102.988, 458.000],
  ["M7", 102.988, 498.000],
  ["M7", 102.988, 538.000],
  ["M7", 102.988, 578.000],
  ["M7", 102.988, 618.000],
  ["M7", 108.388, 18.000],
  ["M7", 108.388, 58.000],
  ["M7", 108.388, 98.000],
  ["M7", 108.388, 138.000],
  ["M7", 108.388, 178.000],
  ["M7", 108.388, 218.000],
  ["M7", 108.388, 258.000],
  ["M7", 108.388, 298.000],
  ["M7", 108.388, 338.000],
  ["M7", 108.388, 378.000],
  ["M7", 108.388, 418.000],
  ["M7", 108.388, 458.000],
  ["M7", 108.388, 498.000],
  ["M7", 108.388, 538.000],
  ["M7", 108.388, 578.000],
  ["M7", 108.388, 618.000],
  ["M7", 113.788, 18.000],
  ["M7", 113.788, 58.000],
  ["M7", 113.788, 98.000],
  ["M7", 113.788, 138.000],
  ["M7", 113.788, 178.000],
  ["M7", 113.788, 218.000],
  ["M7", 113.788, 258.000],
  ["M7", 113.788, 298.000],
  ["M7", 113.788, 338.000],
  ["M7", 113.788, 378.000],
  ["M7", 113.788, 418.000],
  ["M7", 113.788, 458.000],
  ["M7", 113.788, 498.000],
  ["M7", 113.788, 538.000],
  ["M7", 113.788, 578.000],
  ["M7", 113.788, 618.000],
  ["M7", 119.188, 18.000],
  ["M7", 119.188, 58.000],
  ["M7", 119.188, 98.000],
  ["M7", 119.188, 138.000],
  ["M7", 119.188, 178.000],
  ["M7", 119.188, 218.000],
  ["M7", 119.188, 258.000],
  ["M7", 119.188, 298.000],
  ["M7", 119.188, 338.000],
  ["M7", 119.188, 378.000],
  ["M7", 119.188, 418.000],
  ["M7", 119.188, 458.000],
  ["M7", 119.188, 498.000],
  ["M7", 119.188, 538.000],
  ["M7", 119.188, 578.000],
  ["M7", 119.188, 618.000],
  ["M7", 124.588, 18.000],
  ["M7", 124.588, 58.000],
  ["M7", 124.588, 98.000],
  ["M7", 124.588, 138.000],
  ["M7", 124.588, 178.000],
  ["M7", 124.588, 218.000],
  ["M7", 124.588, 258.000],
  ["M7", 124.588, 298.000],
  ["M7", 124.588, 338.000],
  ["M7", 124.588, 378.000],
  ["M7", 124.588, 418.000],
  ["M7", 124.588, 458.000],
  ["M7", 124.588, 498.000],
  ["M7", 124.588, 538.000],
  ["M7", 124.588, 578.000],
  ["M7", 124.588, 618.000],
  ["M7", 129.988, 18.000],
  ["M7", 129.988, 58.000],
  ["M7", 129.988, 98.000],
  ["M7", 129.988, 138.000],
  ["M7", 129.988, 178.000],
  ["M7", 129.988, 218.000],
  ["M7", 129.988, 258.000],
  ["M7", 129.988, 298.000],
  ["M7", 129.988, 338.000],
  ["M7", 129.988, 378.000],
  ["M7", 129.988, 418.000],
  ["M7", 129.988, 458.000],
  ["M7", 129.988, 498.000],
  ["M7", 129.988, 538.000],
  ["M7", 129.988, 578.000],
  ["M7", 129.988, 618.000],
  ["M7", 135.388, 18.000],
  ["M7", 135.388, 58.000],
  ["M7", 135.388, 98.000],
  ["M7", 135.388, 138.000],
  ["M7", 135.388, 178.000],
  ["M7", 135.388, 218.000],
  ["M7", 135.388, 258.000],
  ["M7", 135.388, 298.000],
  ["M7", 135.388, 338.000],
  ["M7", 135.388, 378.000],
  ["M7", 135.388, 418.000],
  ["M7", 135.388, 458.000],
  ["M7", 135.388, 498.000],
  ["M7", 135.388, 538.000],
  ["M7", 135.388, 578.000],
  ["M7", 135.388, 618.000],
  ["M7", 140.788, 18.000],
  ["M7", 140.788, 58.000],
  ["M7", 140.788, 98.000],
  ["M7", 140.788, 138.000],
  ["M7", 140.788, 178.000],
  ["M7", 140.788, 218.000],
  ["M7", 140.788, 258.000],
  ["M7", 140.788, 298.000],
  ["M7", 140.788, 338.000],
  ["M7", 140.788, 378.000],
  ["M7", 140.788, 418.000],
  ["M7", 140.788, 458.000],
  ["M7", 140.788, 498.000],
  ["M7", 140.788, 538.000],
  ["M7", 140.788, 578.000],
  ["M7", 140.788, 618.000],
  ["M7", 146.188, 18.000],
  ["M7", 146.188, 58.000],
  ["M7", 146.188, 98.000],
  ["M7", 146.188, 138.000],
  ["M7", 146.188, 178.000],
  ["M7", 146.188, 218.000],
  ["M7", 146.188, 258.000],
  ["M7", 146.188, 298.000],
  ["M7", 146.188, 338.000],
  ["M7", 146.188, 378.000],
  ["M7", 146.188, 418.000],
  ["M7", 146.188, 458.000],
  ["M7", 146.188, 498.000],
  ["M7", 146.188, 538.000],
  ["M7", 146.188, 578.000],
  ["M7", 146.188, 618.000],
  ["M7", 151.588, 18.000],
  ["M7", 151.588, 58.000],
  ["M7", 151.588, 98.000],
  ["M7", 151.588, 138.000],
  ["M7", 151.588, 178.000],
  ["M7", 151.588, 218.000],
  ["M7", 151.588, 258.000],
  ["M7", 151.588, 298.000],
  ["M7", 151.588, 338.000],
  ["M7", 151.588, 378.000],
  ["M7", 151.588, 418.000],
  ["M7", 151.588, 458.000],
  ["M7", 151.588, 498.000],
  ["M7", 151.588, 538.000],
  ["M7", 151.588, 578.000],
  ["M7", 151.588, 618.000],
  ["M7", 156.988, 18.000],
  ["M7", 156.988, 58.000],
  ["M7", 156.988, 98.000],
  ["M7", 156.988, 138.000],
  ["M7", 156.988, 178.000],
  ["M7", 156.988, 218.000],
  ["M7", 156.988, 258.000],
  ["M7", 156.988, 298.000],
  ["M7", 156.988, 338.000],
  ["M7", 156.988, 378.000],
  ["M7", 156.988, 418.000],
  ["M7", 156.988, 458.000],
  ["M7", 156.988, 498.000],
  ["M7", 156.988, 538.000],
  ["M7", 156.988, 578.000],
  ["M7", 156.988, 618.000],
  ["M7", 162.388, 18.000],
  ["M7", 162.388, 58.000],
  ["M7", 162.388, 98.000],
  ["M7", 162.388, 138.000],
  ["M7", 162.388, 178.000],
  ["M7", 162.388, 218.000],
  ["M7", 162.388, 258.000],
  ["M7", 162.388, 298.000],
  ["M7", 162.388, 338.000],
  ["M7", 162.388, 378.000],
  ["M7", 162.388, 418.000],
  ["M7", 162.388, 458.000],
  ["M7", 162.388, 498.000],
  ["M7", 162.388, 538.000],
  ["M7", 162.388, 578.000],
  ["M7", 162.388, 618.000],
  ["M7", 167.788, 18.000],
  ["M7", 167.788, 58.000],
  ["M7", 167.788, 98.000],
  ["M7", 167.788, 138.000],
  ["M7", 167.788, 178.000],
  ["M7", 167.788, 218.000],
  ["M7", 167.788, 258.000],
  ["M7", 167.788, 298.000],
  ["M7", 167.788, 338.000],
  ["M7", 167.788, 378.000],
  ["M7", 167.788, 418.000],
  ["M7", 167.788, 458.000],
  ["M7", 167.788, 498.000],
  ["M7", 167.788, 538.000],
  ["M7", 167.788, 578.000],
  ["M7", 167.788, 618.000],
  ["M7", 173.188, 18.000],
  ["M7", 173.188, 58.000],
  ["M7", 173.188, 98.000],
  ["M7", 173.188, 138.000],
  ["M7", 173.188, 178.000],
  ["M7", 173.188, 218.000],
  ["M7", 173.188, 258.000],
  ["M7", 173.188, 298.000],
  ["M7", 173.188, 338.000],
  ["M7", 173.188, 378.000],
  ["M7", 173.188, 418.000],
  ["M7", 173.188, 458.000],
  ["M7", 173.188, 498.000],
  ["M7", 173.188, 538.000],
  ["M7", 173.188, 578.000],
  ["M7", 173.188, 618.000],
  ["M7", 178.588, 18.000],
  ["M7", 178.588, 58.000],
  ["M7", 178.588, 98.000],
  ["M7", 178.588, 138.000],
  ["M7", 178.588, 178.000],
  ["M7", 178.588, 218.000],
  ["M7", 178.588, 258.000],
  ["M7", 178.588, 298.000],
  ["M7", 178.588, 338.000],
  ["M7", 178.588, 378.000],
  ["M7", 178.588, 418.000],
  ["M7", 178.588, 458.000],
  ["M7", 178.588, 498.000],
  ["M7", 178.588, 538.000],
  ["M7", 178.588, 578.000],
  ["M7", 178.588, 618.000],
]
sources.VSS = [
  ["M7", 4.700, 22.000],
  ["M7", 4.700, 62.000],
  ["M7", 4.700, 102.000],
  ["M7", 4.700, 142.000],
  ["M7", 4.700, 182.000],
  ["M7", 4.700, 222.000],
  ["M7", 4.700, 262.000],
  ["M7", 4.700, 302.000],
  ["M7", 4.700, 342.000],
  ["M7", 4.700, 382.000],
  ["M7", 4.700, 422.000],
  ["M7", 4.700, 462.000],
  ["M7", 4.700, 502.000],
  ["M7", 4.700, 542.000],
  ["M7", 4.700, 582.000],
  ["M7", 4.700, 622.000],
  ["M7", 10.100, 22.000],
  ["M7", 10.100, 62.000],
  ["M7", 10.100, 102.000],
  ["M7", 10.100, 142.000],
  ["M7", 10.100, 182.000],
  ["M7", 10.100, 222.000],
  ["M7", 10.100, 262.000],
  ["M7", 10.100, 302.000],
  ["M7", 10.100, 342.000],
  ["M7", 10.100, 382.000],
  ["M7", 10.100, 422.000],
  ["M7", 10.100, 462.000],
  ["M7", 10.100, 502.000],
  ["M7", 10.100, 542.000],
  ["M7", 10.100, 582.000],
  ["M7", 10.100, 622.000],
  ["M7", 15.500, 22.000],
  ["M7", 15.500, 62.000],
  ["M7", 15.500, 102.000],
  ["M7", 15.500, 142.000],
  ["M7", 15.500, 182.000],
  ["M7", 15.500, 222.000],
  ["M7", 15.500, 262.000],
  ["M7", 15.500, 302.000],
  ["M7", 15.500, 342.000],
  ["M7", 15.500, 382.000],
  ["M7", 15.500, 422.000],
  ["M7", 15.500, 462.000],
  ["M7", 15.500, 502.000],
  ["M7", 15.500, 542.000],
  ["M7", 15.500, 582.000],
  ["M7", 15.500, 622.000],
  ["M7", 20.900, 22.000],
  ["M7", 20.900, 62.000],
  ["M7", 20.900, 102.000],
  ["M7", 20.900, 142.000],
  ["M7", 20.900, 182.000],
  ["M7", 20.900, 222.000],
  ["M7", 20.900, 262.000],
  ["M7", 20.900, 302.000],
  ["M7", 20.900, 342.000],
  ["M7", 20.900, 382.000],
  ["M7", 20.900, 422.000],
  ["M7", 20.900, 462.000],
  ["M7", 20.900, 502.000],
  ["M7", 20.900, 542.000],
  ["M7", 20.900, 582.000],
  ["M7", 20.900, 622.000],
  ["M7", 26.300, 22.000],
  ["M7", 26.300, 62.000],
  ["M7", 26.300, 102.000],
  ["M7", 26.300, 142.000],
  ["M7", 26.300, 182.000],
  ["M7", 26.300, 222.000],
  ["M7", 26.300, 262.000],
  ["M7", 26.300, 302.000],
  ["M7", 26.300, 342.000],
  ["M7", 26.300, 382.000],
  ["M7", 26.300, 422.000],
  ["M7", 26.300, 462.000],
  ["M7", 26.300, 502.000],
  ["M7", 26.300, 542.000],
  ["M7", 26.300, 582.000],
  ["M7", 26.300, 622.000],
  ["M7", 31.700, 22.000],
  ["M7", 31.700, 62.000],
  ["M7", 31.700, 102.000],
  ["M7", 31.700, 142.000],
  ["M7", 31.700, 182.000],
  ["M7", 31.700, 222.000],
  ["M7", 31.700, 262.000],
  ["M7", 31.700, 302.000],
  ["M7", 31.700, 342.000],
  ["M7", 31.700, 382.000],
  ["M7", 31.700, 422.000],
  ["M7", 31.700, 462.000],
  ["M7", 31.700, 502.000],
  ["M7", 31.700, 542.000],
  ["M7", 31.700, 582.000],
  ["M7", 31.700, 622.000],
  ["M7", 37.100, 22.000],
  ["M7", 37.100, 62.000],
  ["M7", 37.100, 102.000],
  ["M7", 37.100, 142.000],
  ["M7", 37.100, 182.000],
  ["M7", 37.100, 222.000],
  ["M7", 37.100, 262.000],
  ["M7", 37.100, 302.000],
  ["M7", 37.100, 342.000],
  ["M7", 37.100, 382.000],
  ["M7", 37.100, 422.000],
  ["M7", 37.100, 462.000],
  ["M7", 37.100, 502.000],
  ["M7", 37.100, 542.000],
  ["M7", 37.100, 582.000],
  ["M7", 37.100, 622.000],
  ["M7", 42.500, 22.000],
  ["M7", 42.500, 62.000],
  ["M7", 42.500, 102.000],
  ["M7", 42.500, 142.000],
  ["M7", 42.500, 182.000],
  ["M7", 42.500, 222.000],
  ["M7", 42.500, 262.000],
  ["M7", 42.500, 302.000],
  ["M7", 42.500, 342.000],
  ["M7", 42.500, 382.000],
  ["M7", 42.500, 422.000],
  ["M7", 42.500, 462.000],
  ["M7", 42.500, 502.000],
  ["M7", 42.500, 542.000],
  ["M7", 42.500, 582.000],
  ["M7", 42.500, 622.000],
  ["M7", 47.900, 22.000],
  ["M7", 47.900, 62.000],
  ["M7", 47.900, 102.000],
  ["M7", 47.900, 142.000],
  ["M7", 47.900, 182.000],
  ["M7", 47.900, 222.000],
  ["M7", 47.900, 262.000],
  ["M7", 47.900, 302.000],
  ["M7", 47.900, 342.000],
  ["M7", 47.900, 382.000],
  ["M7", 47.900, 422.000],
  ["M7", 47.900, 462.000],
  ["M7", 47.900, 502.000],
  ["M7", 47.900, 542.000],
  ["M7", 47.900, 582.000],
  ["M7", 47.900, 622.000],
  ["M7", 53.300, 22.000],
  ["M7", 53.300, 62.000],
  ["M7", 53.300, 102.000],
  ["M7", 53.300, 142.000],
  ["M7", 53.300, 182.000],
  ["M7", 53.300, 222.000],
  ["M7", 53.300, 262.000],
  ["M7", 53.300, 302.000],
  ["M7", 53.300, 342.000],
  ["M7", 53.300, 382.000],
  ["M7", 53.300, 422.000],
  ["M7", 53.300, 462.000],
  ["M7", 53.300, 502.000],
  ["M7", 53.300, 542.000],
  ["M7", 53.300, 582.000],
  ["M7", 53.300, 622.000],
  ["M7", 58.700, 22.000],
  ["M7", 58.700, 62.000],
  ["M7", 58.700, 102.000],
  ["M7", 58.700, 142.000],
  ["M7", 58.700, 182.000],
  ["M7", 58.700, 222.000],
  ["M7", 58.700, 262.000],
  ["M7", 58.700, 302.000],
  ["M7", 58.700, 342.000],
  ["M7", 58.700, 382.000],
  ["M7", 58.700, 422.000],
  ["M7", 58.700, 462.000],
  ["M7", 58.700, 502.000],
  ["M7", 58.700, 542.000],
  ["M7", 58.700, 582.000],
  ["M7", 58.700, 622.000],
  ["M7", 64.100, 22.000],
  ["M7", 64.100, 62.000],
  ["M7", 64.100, 102.000],
  ["M7", 64.100, 142.000],
  ["M7", 64.100, 182.000],
  ["M7", 64.100, 222.000],
  ["M7", 64.100, 262.000],
  ["M7", 64.100, 302.000],
  ["M7", 64.100, 342.000],
  ["M7", 64.100, 382.000],
  ["M7", 64.100, 422.000],
  ["M7", 64.100, 462.000],
  ["M7", 64.100, 502.000],
  ["M7", 64.100, 542.000],
  ["M7", 64.100, 582.000],
  ["M7", 64.100, 622.000],
  ["M7", 69.500, 22.000],
  ["M7", 69.500, 62.000],
  ["M7", 69.500, 102.000],
  ["M7", 69.500, 142.000],
  ["M7", 69.500, 182.000],
  ["M7", 69.500, 222.000],
  ["M7", 69.500, 262.000],
  ["M7", 69.500, 302.000],
  ["M7", 69.500, 342.000],
  ["M7", 69.500, 382.000],
  ["M7", 69.500, 422.000],
  ["M7", 69.500, 462.000],
  ["M7", 69.500, 502.000],
  ["M7", 69.500, 542.000],
  ["M7", 69.500, 582.000],
  ["M7", 69.500, 622.000],
  ["M7", 74.900, 22.000],
  ["M7", 74.900, 62.000],
  ["M7", 74.900, 102.000],
  ["M7", 74.900, 142.000],
  ["M7", 74.900, 182.000],
  ["M7", 74.900, 222.000],
  ["M7", 74.900, 262.000],
  ["M7", 74.900, 302.000],
  ["M7", 74.900, 342.000],
  ["M7", 74.900, 382.000],
  ["M7", 74.900, 422.000],
  ["M7", 74.900, 462.000],
  ["M7", 74.900, 502.000],
  ["M7", 74.900, 542.000],
  ["M7", 74.900, 582.000],
  ["M7", 74.900, 622.000],
  ["M7", 80.300, 22.000],
  ["M7", 80.300, 62.000],
  ["M7", 80.300, 102.000],
  ["M7", 80.300, 142.000],
  ["M7", 80.300, 182.000],
  ["M7", 80.300, 222.000],
  ["M7", 80.300, 262.000],
  ["M7", 80.300, 302.000],
  ["M7", 80.300, 342.000],
  ["M7", 80.300, 382.000],
  ["M7", 80.300, 422.000],
  ["M7", 80.300, 462.000],
  ["M7", 80.300, 502.000],
  ["M7", 80.300, 542.000],
  ["M7", 80.300, 582.000],
  ["M7", 80.300, 622.000],
  ["M7", 85.700, 22.000],
  ["M7", 85.700, 62.000],
  ["M7", 85.700, 102.000],
  ["M7", 85.700, 142.000],
  ["M7", 85.700, 182.000],
  ["M7", 85.700, 222.000],
  ["M7", 85.700, 262.000],
  ["M7", 85.700, 302.000],
  ["M7", 85.700, 342.000],
  ["M7", 85.700, 382.000],
  ["M7", 85.700, 422.000],
  ["M7", 85.700, 462.000],
  ["M7", 85.700, 502.000],
  ["M7", 85.700, 542.000],
  ["M7", 85.700, 582.000],
  ["M7", 85.700, 622.000],
  ["M7", 91.100, 22.000],
  ["M7", 91.100, 62.000],
  ["M7", 91.100, 102.000],
  ["M7", 91.100, 142.000],
  ["M7", 91.100, 182.000],
  ["M7", 91.100, 222.000],
  ["M7", 91.100, 262.000],
  ["M7", 91.100, 302.000],
  ["M7", 91.100, 342.000],
  ["M7", 91.100, 382.000],
  ["M7", 91.100, 422.000],
  ["M7", 91.100, 462.000],
  ["M7", 91.100, 502.000],
  ["M7", 91.100, 542.000],
  ["M7", 91.100, 582.000],
  ["M7", 91.100, 622.000],
  ["M7", 96.500, 22.000],
  ["M7", 96.500, 62.000],
  ["M7", 96.500, 102.000],
  ["M7", 96.500, 142.000],
  ["M7", 96.500, 182.000],
  ["M7", 96.500, 222.000],
  ["M7", 96.500, 262.000],
  ["M7", 96.500, 302.000],
  ["M7", 96.500, 342.000],
  ["M7", 96.500, 382.000],
  ["M7", 96.500, 422.000],
  ["M7", 96.500, 462.000],
  ["M7", 96.500, 502.000],
  ["M7", 96.500, 542.000],
  ["M7", 96.500, 582.000],
  ["M7", 96.500, 622.000],
  ["M7", 101.900, 22.000],
  ["M7", 101.900, 62.000],
  ["M7", 101.900, 102.000],
  ["M7", 101.900, 142.000],
  ["M7", 101.900, 182.000],
  ["M7", 101.900, 222.000],
  ["M7", 101.900, 262.000],
  ["M7", 101.900, 302.000],
  ["M7", 101.900, 342.000],
  ["M7", 101.900, 382.000],
  ["M7", 101.900, 422.000],
  ["M7", 101.900, 462.000],
  ["M7", 101.900, 502.000],
  ["M7", 101.900, 542.000],
  ["M7", 101.900, 582.000],
  ["M7", 101.900, 622.000],
  ["M7", 107.300, 22.000],
  ["M7", 107.300, 62.000],
  ["M7", 107.300, 102.000],
  ["M7", 107.300, 142.000],
  ["M7", 107.300, 182.000],
  ["M7", 107.300, 222.000],
  ["M7", 107.300, 262.000],
  ["M7", 107.300, 302.000],
  ["M7", 107.300, 342.000],
  ["M7", 107.300, 382.000],
  ["M7", 107.300, 422.000],
  ["M7", 107.300, 462.000],
  ["M7", 107.300, 502.000],
  ["M7", 107.300, 542.000],
  ["M7", 107.300, 582.000],
  ["M7", 107.300, 622.000],
  ["M7", 112.700, 22.000],
  ["M7", 112.700, 62.000],
  ["M7", 112.700, 102.000],
  ["M7", 112.700, 142.000],
  ["M7", 112.700, 182.000],
  ["M7", 112.700, 222.000],
  ["M7", 112.700, 262.000],
  ["M7", 112.700, 302.000],
  ["M7", 112.700, 342.000],
  ["M7", 112.700, 382.000],
  ["M7", 112.700, 422.000],
  ["M7", 112.700, 462.000],
  ["M7", 112.700, 502.000],
  ["M7", 112.700, 542.000],
  ["M7", 112.700, 582.000],
  ["M7", 112.700, 622.000],
  ["M7", 118.100, 22.000],
  ["M7", 118.100, 62.000],
  ["M7", 118.100, 102.000],
  ["M7", 118.100, 142.000],
  ["M7", 118.100, 182.000],
  ["M7", 118.100, 222.000],
  ["M7", 118.100, 262.000],
  ["M7", 118.100, 302.000],
  ["M7", 118.100, 342.000],
  ["M7", 118.100, 382.000],
  ["M7", 118.100, 422.000],
  ["M7", 118.100, 462.000],
  ["M7", 118.100, 502.000],
  ["M7", 118.100, 542.000],
  ["M7", 118.100, 582.000],
  ["M7", 118.100, 622.000],
  ["M7", 123.500, 22.000],
  ["M7", 123.500, 62.000],
  ["M7", 123.500, 102.000],
  ["M7", 123.500, 142.000],
  ["M7", 123.500, 182.000],
  ["M7", 123.500, 222.000],
  ["M7", 123.500, 262.000],
  ["M7", 123.500, 302.000],
  ["M7", 123.500, 342.000],
  ["M7", 123.500, 382.000],
  ["M7", 123.500, 422.000],
  ["M7", 123.500, 462.000],
  ["M7", 123.500, 502.000],
  ["M7", 123.500, 542.000],
  ["M7", 123.500, 582.000],
  ["M7", 123.500, 622.000],
  ["M7", 128.900, 22.000],
  ["M7", 128.900, 62.000],
  ["M7", 128.900, 102.000],
  ["M7", 128.900, 142.000],
  ["M7", 128.900, 182.000],
  ["M7", 128.900, 222.000],
  ["M7", 128.900, 262.000],
  ["M7", 128.900, 302.000],
  ["M7", 128.900, 342.000],
  ["M7", 128.900, 382.000],
  ["M7", 128.900, 422.000],
  ["M7", 128.900, 462.000],
  ["M7", 128.900, 502.000],
  ["M7", 128.900, 542.000],
  ["M7", 128.900, 582.000],
  ["M7", 128.900, 622.000],
  ["M7", 134.300, 22.000],
  ["M7", 134.300, 62.000],
  ["M7", 134.300, 102.000],
  ["M7", 134.300, 142.000],
  ["M7", 134.300, 182.000],
  ["M7", 134.300, 222.000],
  ["M7", 134.300, 262.000],
  ["M7", 134.300, 302.000],
  ["M7", 134.300, 342.000],
  ["M7", 134.300, 382.000],
  ["M7", 134.300, 422.000],
  ["M7", 134.300, 462.000],
  ["M7", 134.300, 502.000],
  ["M7", 134.300, 542.000],
  ["M7", 134.300, 582.000],
  ["M7", 134.300, 622.000],
  ["M7", 139.700, 22.000],
  ["M7", 139.700, 62.000],
  ["M7", 139.700, 102.000],
  ["M7", 139.700, 142.000],
  ["M7", 139.700, 182.000],
  ["M7", 139.700, 222.000],
  ["M7", 139.700, 262.000],
  ["M7", 139.700, 302.000],
  ["M7", 139.700, 342.000],
  ["M7", 139.700, 382.000],
  ["M7", 139.700, 422.000],
  ["M7", 139.700, 462.000],
  ["M7", 139.700, 502.000],
  ["M7", 139.700, 542.000],
  ["M7", 139.700, 582.000],
  ["M7", 139.700, 622.000],
  ["M7", 145.100, 22.000],
  ["M7", 145.100, 62.000],
  ["M7", 145.100, 102.000],
  ["M7", 145.100, 142.000],
  ["M7", 145.100, 182.000],
  ["M7", 145.100, 222.000],
  ["M7", 145.100, 262.000],
  ["M7", 145.100, 302.000],
  ["M7", 145.100, 342.000],
  ["M7", 145.100, 382.000],
  ["M7", 145.100, 422.000],
  ["M7", 145.100, 462.000],
  ["M7", 145.100, 502.000],
  ["M7", 145.100, 542.000],
  ["M7", 145.100, 582.000],
  ["M7", 145.100, 622.000],
  ["M7", 150.500, 22.000],
  ["M7", 150.500, 62.000],
  ["M7", 150.500, 102.000],
  ["M7", 150.500, 142.000],
  ["M7", 150.500, 182.000],
  ["M7", 150.500, 222.000],
  ["M7", 150.500, 262.000],
  ["M7", 150.500, 302.000],
  ["M7", 150.500, 342.000],
  ["M7", 150.500, 382.000],
  ["M7", 150.500, 422.000],
  ["M7", 150.500, 462.000],
  ["M7", 150.500, 502.000],
  ["M7", 150.500, 542.000],
  ["M7", 150.500, 582.000],
  ["M7", 150.500, 622.000],
  ["M7", 155.900, 22.000],
  ["M7", 155.900, 62.000],
  ["M7", 155.900, 102.000],
  ["M7", 155.900, 142.000],
  ["M7", 155.900, 182.000],
  ["M7", 155.900, 222.000],
  ["M7", 155.900, 262.000],
  ["M7", 155.900, 302.000],
  ["M7", 155.900, 342.000],
  ["M7", 155.900, 382.000],
  ["M7", 155.900, 422.000],
  ["M7", 155.900, 462.000],
  ["M7", 155.900, 502.000],
  ["M7", 155.900, 542.000],
  ["M7", 155.900, 582.000],
  ["M7", 155.900, 622.000],
  ["M7", 161.300, 22.000],
  ["M7", 161.300, 62.000],
  ["M7", 161.300, 102.000],
  ["M7", 161.300, 142.000],
  ["M7", 161.300, 182.000],
  ["M7", 161.300, 222.000],
  ["M7", 161.300, 262.000],
  ["M7", 161.300, 302.000],
  ["M7", 161.300, 342.000],
  ["M7", 161.300, 382.000],
  ["M7", 161.300, 422.000],
  ["M7", 161.300, 462.000],
  ["M7", 161.300, 502.000],
  ["M7", 161.300, 542.000],
  ["M7", 161.300, 582.000],
  ["M7", 161.300, 622.000],
  ["M7", 166.700, 22.000],
  ["M7", 166.700, 62.000],
  ["M7", 166.700, 102.000],
  ["M7", 166.700, 142.000],
  ["M7", 166.700, 182.000],
  ["M7", 166.700, 222.000],
  ["M7", 166.700, 262.000],
  ["M7", 166.700, 302.000],
  ["M7", 166.700, 342.000],
  ["M7", 166.700, 382.000],
  ["M7", 166.700, 422.000],
  ["M7", 166.700, 462.000],
  ["M7", 166.700, 502.000],
  ["M7", 166.700, 542.000],
  ["M7", 166.700, 582.000],
  ["M7", 166.700, 622.000],
  ["M7", 172.100, 22.000],
  ["M7", 172.100, 62.000],
  ["M7", 172.100, 102.000],
  ["M7", 172.100, 142.000],
  ["M7", 172.100, 182.000],
  ["M7", 172.100, 222.000],
  ["M7", 172.100, 262.000],
  ["M7", 172.100, 302.000],
  ["M7", 172.100, 342.000],
  ["M7", 172.100, 382.000],
  ["M7", 172.100, 422.000],
  ["M7", 172.100, 462.000],
  ["M7", 172.100, 502.000],
  ["M7", 172.100, 542.000],
  ["M7", 172.100, 582.000],
  ["M7", 172.100, 622.000],
  ["M7", 177.500, 22.000],
  ["M7", 177.500, 62.000],
  ["M7", 177.500, 102.000],
  ["M7", 177.500, 142.000],
  ["M7", 177.500, 182.000],
  ["M7", 177.500, 222.000],
  ["M7", 177.500, 262.000],
  ["M7", 177.500, 302.000],
  ["M7", 177.500, 342.000],
  ["M7", 177.500, 382.000],
  ["M7", 177.500, 422.000],
  ["M7", 177.500, 462.000],
  ["M7", 177.500, 502.000],
  ["M7", 177.500, 542.000],
  ["M7", 177.500, 582.000],
  ["M7", 177.500, 622.000],
]
