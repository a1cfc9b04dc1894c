# Written by python3 scripts/power_sources.py --def build/pqi/final/pqi.def --out signoff/pqi.power.toml
# M7 straps under the chip's M8 straps: VDD from y = 20 um and
# VSS from y = 40 um, every 40 um of height

[power]
sources.VDD = [
  ["M7", 5.788, 20.000],
  ["M7", 5.788, 60.000],
  ["M7", 5.788, 100.000],
  ["M7", 5.788, 140.000],
  ["M7", 5.788, 180.000],
  ["M7", 5.788, 220.000],
  ["M7", 5.788, 260.000],
  ["M7", 5.788, 300.000],
  ["M7", 5.788, 340.000],
  ["M7", 5.788, 380.000],
  ["M7", 5.788, 420.000],
  ["M7", 5.788, 460.000],
  ["M7", 5.788, 500.000],
  ["M7", 5.788, 540.000],
  ["M7", 5.788, 580.000],
  ["M7", 5.788, 620.000],
  ["M7", 5.788, 660.000],
  ["M7", 5.788, 700.000],
  ["M7", 11.188, 20.000],
  ["M7", 11.188, 60.000],
  ["M7", 11.188, 100.000],
  ["M7", 11.188, 140.000],
  ["M7", 11.188, 180.000],
  ["M7", 11.188, 220.000],
  ["M7", 11.188, 260.000],
  ["M7", 11.188, 300.000],
  ["M7", 11.188, 340.000],
  ["M7", 11.188, 380.000],
  ["M7", 11.188, 420.000],
  ["M7", 11.188, 460.000],
  ["M7", 11.188, 500.000],
  ["M7", 11.188, 540.000],
  ["M7", 11.188, 580.000],
  ["M7", 11.188, 620.000],
  ["M7", 11.188, 660.000],
  ["M7", 11.188, 700.000],
  ["M7", 16.588, 20.000],
  ["M7", 16.588, 60.000],
  ["M7", 16.588, 100.000],
  ["M7", 16.588, 140.000],
  ["M7", 16.588, 180.000],
  ["M7", 16.588, 220.000],
  ["M7", 16.588, 260.000],
  ["M7", 16.588, 300.000],
  ["M7", 16.588, 340.000],
  ["M7", 16.588, 380.000],
  ["M7", 16.588, 420.000],
  ["M7", 16.588, 460.000],
  ["M7", 16.588, 500.000],
  ["M7", 16.588, 540.000],
  ["M7", 16.588, 580.000],
  ["M7", 16.588, 620.000],
  ["M7", 16.588, 660.000],
  ["M7", 16.588, 700.000],
  ["M7", 21.988, 20.000],
  ["M7", 21.988, 60.000],
  ["M7", 21.988, 100.000],
  ["M7", 21.988, 140.000],
  ["M7", 21.988, 180.000],
  ["M7", 21.988, 220.000],
  ["M7", 21.988, 260.000],
  ["M7", 21.988, 300.000],
  ["M7", 21.988, 340.000],
  ["M7", 21.988, 380.000],
  ["M7", 21.988, 420.000],
  ["M7", 21.988, 460.000],
  ["M7", 21.988, 500.000],
  ["M7", 21.988, 540.000],
  ["M7", 21.988, 580.000],
  ["M7", 21.988, 620.000],
  ["M7", 21.988, 660.000],
  ["M7", 21.988, 700.000],
  ["M7", 27.388, 20.000],
  ["M7", 27.388, 60.000],
  ["M7", 27.388, 100.000],
  ["M7", 27.388, 140.000],
  ["M7", 27.388, 180.000],
  ["M7", 27.388, 220.000],
  ["M7", 27.388, 260.000],
  ["M7", 27.388, 300.000],
  ["M7", 27.388, 340.000],
  ["M7", 27.388, 380.000],
  ["M7", 27.388, 420.000],
  ["M7", 27.388, 460.000],
  ["M7", 27.388, 500.000],
  ["M7", 27.388, 540.000],
  ["M7", 27.388, 580.000],
  ["M7", 27.388, 620.000],
  ["M7", 27.388, 660.000],
  ["M7", 27.388, 700.000],
  ["M7", 32.788, 20.000],
  ["M7", 32.788, 60.000],
  ["M7", 32.788, 100.000],
  ["M7", 32.788, 140.000],
  ["M7", 32.788, 180.000],
  ["M7", 32.788, 220.000],
  ["M7", 32.788, 260.000],
  ["M7", 32.788, 300.000],
  ["M7", 32.788, 340.000],
  ["M7", 32.788, 380.000],
  ["M7", 32.788, 420.000],
  ["M7", 32.788, 460.000],
  ["M7", 32.788, 500.000],
  ["M7", 32.788, 540.000],
  ["M7", 32.788, 580.000],
  ["M7", 32.788, 620.000],
  ["M7", 32.788, 660.000],
  ["M7", 32.788, 700.000],
  ["M7", 38.188, 20.000],
  ["M7", 38.188, 60.000],
  ["M7", 38.188, 100.000],
  ["M7", 38.188, 140.000],
  ["M7", 38.188, 180.000],
  ["M7", 38.188, 220.000],
  ["M7", 38.188, 260.000],
  ["M7", 38.188, 300.000],
  ["M7", 38.188, 340.000],
  ["M7", 38.188, 380.000],
  ["M7", 38.188, 420.000],
  ["M7", 38.188, 460.000],
  ["M7", 38.188, 500.000],
  ["M7", 38.188, 540.000],
  ["M7", 38.188, 580.000],
  ["M7", 38.188, 620.000],
  ["M7", 38.188, 660.000],
  ["M7", 38.188, 700.000],
  ["M7", 43.588, 20.000],
  ["M7", 43.588, 60.000],
  ["M7", 43.588, 100.000],
  ["M7", 43.588, 140.000],
  ["M7", 43.588, 180.000],
  ["M7", 43.588, 220.000],
  ["M7", 43.588, 260.000],
  ["M7", 43.588, 300.000],
  ["M7", 43.588, 340.000],
  ["M7", 43.588, 380.000],
  ["M7", 43.588, 420.000],
  ["M7", 43.588, 460.000],
  ["M7", 43.588, 500.000],
  ["M7", 43.588, 540.000],
  ["M7", 43.588, 580.000],
  ["M7", 43.588, 620.000],
  ["M7", 43.588, 660.000],
  ["M7", 43.588, 700.000],
  ["M7", 48.988, 20.000],
  ["M7", 48.988, 60.000],
  ["M7", 48.988, 100.000],
  ["M7", 48.988, 140.000],
  ["M7", 48.988, 180.000],
  ["M7", 48.988, 220.000],
  ["M7", 48.988, 260.000],
  ["M7", 48.988, 300.000],
  ["M7", 48.988, 340.000],
  ["M7", 48.988, 380.000],
  ["M7", 48.988, 420.000],
  ["M7", 48.988, 460.000],
  ["M7", 48.988, 500.000],
  ["M7", 48.988, 540.000],
  ["M7", 48.988, 580.000],
  ["M7", 48.988, 620.000],
  ["M7", 48.988, 660.000],
  ["M7", 48.988, 700.000],
  ["M7", 54.388, 20.000],
  ["M7", 54.388, 60.000],
  ["M7", 54.388, 100.000],
  ["M7", 54.388, 140.000],
  ["M7", 54.388, 180.000],
  ["M7", 54.388, 220.000],
  ["M7", 54.388, 260.000],
  ["M7", 54.388, 300.000],
  ["M7", 54.388, 340.000],
  ["M7", 54.388, 380.000],
  ["M7", 54.388, 420.000],
  ["M7", 54.388, 460.000],
  ["M7", 54.388, 500.000],
  ["M7", 54.388, 540.000],
  ["M7", 54.388, 580.000],
  ["M7", 54.388, 620.000],
  ["M7", 54.388, 660.000],
  ["M7", 54.388, 700.000],
  ["M7", 59.788, 20.000],
  ["M7", 59.788, 60.000],
  ["M7", 59.788, 100.000],
  ["M7", 59.788, 140.000],
  ["M7", 59.788, 180.000],
  ["M7", 59.788, 220.000],
  ["M7", 59.788, 260.000],
  ["M7", 59.788, 300.000],
  ["M7", 59.788, 340.000],
  ["M7", 59.788, 380.000],
  ["M7", 59.788, 420.000],
  ["M7", 59.788, 460.000],
  ["M7", 59.788, 500.000],
  ["M7", 59.788, 540.000],
  ["M7", 59.788, 580.000],
  ["M7", 59.788, 620.000],
  ["M7", 59.788, 660.000],
  ["M7", 59.788, 700.000],
  ["M7", 65.188, 20.000],
  ["M7", 65.188, 60.000],
  ["M7", 65.188, 100.000],
  ["M7", 65.188, 140.000],
  ["M7", 65.188, 180.000],
  ["M7", 65.188, 220.000],
  ["M7", 65.188, 260.000],
  ["M7", 65.188, 300.000],
  ["M7", 65.188, 340.000],
  ["M7", 65.188, 380.000],
  ["M7", 65.188, 420.000],
  ["M7", 65.188, 460.000],
  ["M7", 65.188, 500.000],
  ["M7", 65.188, 540.000],
  ["M7", 65.188, 580.000],
  ["M7", 65.188, 620.000],
  ["M7", 65.188, 660.000],
  ["M7", 65.188, 700.000],
  ["M7", 70.588, 20.000],
  ["M7", 70.588, 60.000],
  ["M7", 70.588, 100.000],
  ["M7", 70.588, 140.000],
  ["M7", 70.588, 180.000],
  ["M7", 70.588, 220.000],
  ["M7", 70.588, 260.000],
  ["M7", 70.588, 300.000],
  ["M7", 70.588, 340.000],
  ["M7", 70.588, 380.000],
  ["M7", 70.588, 420.000],
  ["M7", 70.588, 460.000],
  ["M7", 70.588, 500.000],
  ["M7", 70.588, 540.000],
  ["M7", 70.588, 580.000],
  ["M7", 70.588, 620.000],
  ["M7", 70.588, 660.000],
  ["M7", 70.588, 700.000],
  ["M7", 75.988, 20.000],
  ["M7", 75.988, 60.000],
  ["M7", 75.988, 100.000],
  ["M7", 75.988, 140.000],
  ["M7", 75.988, 180.000],
  ["M7", 75.988, 220.000],
  ["M7", 75.988, 260.000],
  ["M7", 75.988, 300.000],
  ["M7", 75.988, 340.000],
  ["M7", 75.988, 380.000],
  ["M7", 75.988, 420.000],
  ["M7", 75.988, 460.000],
  ["M7", 75.988, 500.000],
  ["M7", 75.988, 540.000],
  ["M7", 75.988, 580.000],
  ["M7", 75.988, 620.000],
  ["M7", 75.988, 660.000],
  ["M7", 75.988, 700.000],
  ["M7", 81.388, 20.000],
  ["M7", 81.388, 60.000],
  ["M7", 81.388, 100.000],
  ["M7", 81.388, 140.000],
  ["M7", 81.388, 180.000],
  ["M7", 81.388, 220.000],
  ["M7", 81.388, 260.000],
  ["M7", 81.388, 300.000],
  ["M7", 81.388, 340.000],
  ["M7", 81.388, 380.000],
  ["M7", 81.388, 420.000],
  ["M7", 81.388, 460.000],
  ["M7", 81.388, 500.000],
  ["M7", 81.388, 540.000],
  ["M7", 81.388, 580.000],
  ["M7", 81.388, 620.000],
  ["M7", 81.388, 660.000],
  ["M7", 81.388, 700.000],
  ["M7", 86.788, 20.000],
  ["M7", 86.788, 60.000],
  ["M7", 86.788, 100.000],
  ["M7", 86.788, 140.000],
  ["M7", 86.788, 180.000],
  ["M7", 86.788, 220.000],
  ["M7", 86.788, 260.000],
  ["M7", 86.788, 300.000],
  ["M7", 86.788, 340.000],
  ["M7", 86.788, 380.000],
  ["M7", 86.788, 420.000],
  ["M7", 86.788, 460.000],
  ["M7", 86.788, 500.000],
  ["M7", 86.788, 540.000],
  ["M7", 86.788, 580.000],
  ["M7", 86.788, 620.000],
  ["M7", 86.788, 660.000],
  ["M7", 86.788, 700.000],
  ["M7", 92.188, 20.000],
  ["M7", 92.188, 60.000],
  ["M7", 92.188, 100.000],
  ["M7", 92.188, 140.000],
  ["M7", 92.188, 180.000],
  ["M7", 92.188, 220.000],
  ["M7", 92.188, 260.000],
  ["M7", 92.188, 300.000],
  ["M7", 92.188, 340.000],
  ["M7", 92.188, 380.000],
  ["M7", 92.188, 420.000],
  ["M7", 92.188, 460.000],
  ["M7", 92.188, 500.000],
  ["M7", 92.188, 540.000],
  ["M7", 92.188, 580.000],
  ["M7", 92.188, 620.000],
  ["M7", 92.188, 660.000],
  ["M7", 92.188, 700.000],
  ["M7", 97.588, 20.000],
  ["M7", 97.588, 60.000],
  ["M7", 97.588, 100.000],
  ["M7", 97.588, 140.000],
  ["M7", 97.588, 180.000],
  ["M7", 97.588, 220.000],
  ["M7", 97.588, 260.000],
  ["M7", 97.588, 300.000],
  ["M7", 97.588, 340.000],
  ["M7", 97.588, 380.000],
  ["M7", 97.588, 420.000],
  ["M7", 97.588, 460.000],
  ["M7", 97.588, 500.000],
  ["M7", 97.588, 540.000],
  ["M7", 97.588, 580.000],
  ["M7", 97.588, 620.000],
  ["M7", 97.588, 660.000],
  ["M7", 97.588, 700.000],
  ["M7", 102.988, 20.000],
  ["M7", 102.988, 60.000],
  ["M7", 102.988, 100.000],
  ["M7", 102.988, 140.000],
  ["M7", 102.988, 180.000],
  ["M7", 102.988, 220.000],
  ["M7", 102.988, 260.000],
  ["M7", 102.988, 300.000],
  ["M7", 102.988, 340.000],
  ["M7", 102.988, 380.000],
  ["M7", 102.988, 420.000],
  ["M7", 102.988, 460.000],
  ["M7", 102.988, 500.000],
  ["M7", 102.988, 540.000],
  ["M7", 102.988, 580.000],
  ["M7", 102.988, 620.000],
  ["M7", 102.988, 660.000],
  ["M7", 102.988, 700.000],
  ["M7", 108.388, 20.000],
  ["M7", 108.388, 60.000],
  ["M7", 108.388, 100.000],
  ["M7", 108.388, 140.000],
  ["M7", 108.388, 180.000],
  ["M7", 108.388, 220.000],
  ["M7", 108.388, 260.000],
  ["M7", 108.388, 300.000],
  ["M7", 108.388, 340.000],
  ["M7", 108.388, 380.000],
  ["M7", 108.388, 420.000],
  ["M7", 108.388, 460.000],
  ["M7", 108.388, 500.000],
  ["M7", 108.388, 540.000],
  ["M7", 108.388, 580.000],
  ["M7", 108.388, 620.000],
  ["M7", 108.388, 660.000],
  ["M7", 108.388, 700.000],
  ["M7", 113.788, 20.000],
  ["M7", 113.788, 60.000],
  ["M7", 113.788, 100.000],
  ["M7", 113.788, 140.000],
  ["M7", 113.788, 180.000],
  ["M7", 113.788, 220.000],
  ["M7", 113.788, 260.000],
  ["M7", 113.788, 300.000],
  ["M7", 113.788, 340.000],
  ["M7", 113.788, 380.000],
  ["M7", 113.788, 420.000],
  ["M7", 113.788, 460.000],
  ["M7", 113.788, 500.000],
  ["M7", 113.788, 540.000],
  ["M7", 113.788, 580.000],
  ["M7", 113.788, 620.000],
  ["M7", 113.788, 660.000],
  ["M7", 113.788, 700.000],
  ["M7", 119.188, 20.000],
  ["M7", 119.188, 60.000],
  ["M7", 119.188, 100.000],
  ["M7", 119.188, 140.000],
  ["M7", 119.188, 180.000],
  ["M7", 119.188, 220.000],
  ["M7", 119.188, 260.000],
  ["M7", 119.188, 300.000],
  ["M7", 119.188, 340.000],
  ["M7", 119.188, 380.000],
  ["M7", 119.188, 420.000],
  ["M7", 119.188, 460.000],
  ["M7", 119.188, 500.000],
  ["M7", 119.188, 540.000],
  ["M7", 119.188, 580.000],
  ["M7", 119.188, 620.000],
  ["M7", 119.188, 660.000],
  ["M7", 119.188, 700.000],
  ["M7", 124.588, 20.000],
  ["M7", 124.588, 60.000],
  ["M7", 124.588, 100.000],
  ["M7", 124.588, 140.000],
  ["M7", 124.588, 180.000],
  ["M7", 124.588, 220.000],
  ["M7", 124.588, 260.000],
  ["M7", 124.588, 300.000],
  ["M7", 124.588, 340.000],
  ["M7", 124.588, 380.000],
  ["M7", 124.588, 420.000],
  ["M7", 124.588, 460.000],
  ["M7", 124.588, 500.000],
  ["M7", 124.588, 540.000],
  ["M7", 124.588, 580.000],
  ["M7", 124.588, 620.000],
  ["M7", 124.588, 660.000],
  ["M7", 124.588, 700.000],
  ["M7", 129.988, 20.000],
  ["M7", 129.988, 60.000],
  ["M7", 129.988, 100.000],
  ["M7", 129.988, 140.000],
  ["M7", 129.988, 180.000],
  ["M7", 129.988, 220.000],
  ["M7", 129.988, 260.000],
  ["M7", 129.988, 300.000],
  ["M7", 129.988, 340.000],
  ["M7", 129.988, 380.000],
  ["M7", 129.988, 420.000],
  ["M7", 129.988, 460.000],
  ["M7", 129.988, 500.000],
  ["M7", 129.988, 540.000],
  ["M7", 129.988, 580.000],
  ["M7", 129.988, 620.000],
  ["M7", 129.988, 660.000],
  ["M7", 129.988, 700.000],
  ["M7", 135.388, 20.000],
  ["M7", 135.388, 60.000],
  ["M7", 135.388, 100.000],
  ["M7", 135.388, 140.000],
  ["M7", 135.388, 180.000],
  ["M7", 135.388, 220.000],
  ["M7", 135.388, 260.000],
  ["M7", 135.388, 300.000],
  ["M7", 135.388, 340.000],
  ["M7", 135.388, 380.000],
  ["M7", 135.388, 420.000],
  ["M7", 135.388, 460.000],
  ["M7", 135.388, 500.000],
  ["M7", 135.388, 540.000],
  ["M7", 135.388, 580.000],
  ["M7", 135.388, 620.000],
  ["M7", 135.388, 660.000],
  ["M7", 135.388, 700.000],
  ["M7", 140.788, 20.000],
  ["M7", 140.788, 60.000],
  ["M7", 140.788, 100.000],
  ["M7", 140.788, 140.000],
  ["M7", 140.788, 180.000],
  ["M7", 140.788, 220.000],
  ["M7", 140.788, 260.000],
  ["M7", 140.788, 300.000],
  ["M7", 140.788, 340.000],
  ["M7", 140.788, 380.000],
  ["M7", 140.788, 420.000],
  ["M7", 140.788, 460.000],
  ["M7", 140.788, 500.000],
  ["M7", 140.788, 540.000],
  ["M7", 140.788, 580.000],
  ["M7", 140.788, 620.000],
  ["M7", 140.788, 660.000],
  ["M7", 140.788, 700.000],
  ["M7", 146.188, 20.000],
  ["M7", 146.188, 60.000],
  ["M7", 146.188, 100.000],
  ["M7", 146.188, 140.000],
  ["M7", 146.188, 180.000],
  ["M7", 146.188, 220.000],
  ["M7", 146.188, 260.000],
  ["M7", 146.188, 300.000],
  ["M7", 146.188, 340.000],
  ["M7", 146.188, 380.000],
  ["M7", 146.188, 420.000],
  ["M7", 146.188, 460.000],
  ["M7", 146.188, 500.000],
  ["M7", 146.188, 540.000],
  ["M7", 146.188, 580.000],
  ["M7", 146.188, 620.000],
  ["M7", 146.188, 660.000],
  ["M7", 146.188, 700.000],
  ["M7", 151.588, 20.000],
  ["M7", 151.588, 60.000],
  ["M7", 151.588, 100.000],
  ["M7", 151.588, 140.000],
  ["M7", 151.588, 180.000],
  ["M7", 151.588, 220.000],
  ["M7", 151.588, 260.000],
  ["M7", 151.588, 300.000],
  ["M7", 151.588, 340.000],
  ["M7", 151.588, 380.000],
  ["M7", 151.588, 420.000],
  ["M7", 151.588, 460.000],
  ["M7", 151.588, 500.000],
  ["M7", 151.588, 540.000],
  ["M7", 151.588, 580.000],
  ["M7", 151.588, 620.000],
  ["M7", 151.588, 660.000],
  ["M7", 151.588, 700.000],
  ["M7", 156.988, 20.000],
  ["M7", 156.988, 60.000],
  ["M7", 156.988, 100.000],
  ["M7", 156.988, 140.000],
  ["M7", 156.988, 180.000],
  ["M7", 156.988, 220.000],
  ["M7", 156.988, 260.000],
  ["M7", 156.988, 300.000],
  ["M7", 156.988, 340.000],
  ["M7", 156.988, 380.000],
  ["M7", 156.988, 420.000],
  ["M7", 156.988, 460.000],
  ["M7", 156.988, 500.000],
  ["M7", 156.988, 540.000],
  ["M7", 156.988, 580.000],
  ["M7", 156.988, 620.000],
  ["M7", 156.988, 660.000],
  ["M7", 156.988, 700.000],
  ["M7", 162.388, 20.000],
  ["M7", 162.388, 60.000],
  ["M7", 162.388, 100.000],
  ["M7", 162.388, 140.000],
  ["M7", 162.388, 180.000],
  ["M7", 162.388, 220.000],
  ["M7", 162.388, 260.000],
  ["M7", 162.388, 300.000],
  ["M7", 162.388, 340.000],
  ["M7", 162.388, 380.000],
  ["M7", 162.388, 420.000],
  ["M7", 162.388, 460.000],
  ["M7", 162.388, 500.000],
  ["M7", 162.388, 540.000],
  ["M7", 162.388, 580.000],
  ["M7", 162.388, 620.000],
  ["M7", 162.388, 660.000],
  ["M7", 162.388, 700.000],
  ["M7", 167.788, 20.000],
  ["M7", 167.788, 60.000],
  ["M7", 167.788, 100.000],
  ["M7", 167.788, 140.000],
  ["M7", 167.788, 180.000],
  ["M7", 167.788, 220.000],
  ["M7", 167.788, 260.000],
  ["M7", 167.788, 300.000],
  ["M7", 167.788, 340.000],
  ["M7", 167.788, 380.000],
  ["M7", 167.788, 420.000],
  ["M7", 167.788, 460.000],
  ["M7", 167.788, 500.000],
  ["M7", 167.788, 540.000],
  ["M7", 167.788, 580.000],
  ["M7", 167.788, 620.000],
  ["M7", 167.788, 660.000],
  ["M7", 167.788, 700.000],
  ["M7", 173.188, 20.000],
  ["M7", 173.188, 60.000],
  ["M7", 173.188, 100.000],
  ["M7", 173.188, 140.000],
  ["M7", 173.188, 180.000],
  ["M7", 173.188, 220.000],
  ["M7", 173.188, 260.000],
  ["M7", 173.188, 300.000],
  ["M7", 173.188, 340.000],
  ["M7", 173.188, 380.000],
  ["M7", 173.188, 420.000],
  ["M7", 173.188, 460.000],
  ["M7", 173.188, 500.000],
  ["M7", 173.188, 540.000],
  ["M7", 173.188, 580.000],
  ["M7", 173.188, 620.000],
  ["M7", 173.188, 660.000],
  ["M7", 173.188, 700.000],
  ["M7", 178.588, 20.000],
  ["M7", 178.588, 60.000],
  ["M7", 178.588, 100.000],
  ["M7", 178.588, 140.000],
  ["M7", 178.588, 180.000],
  ["M7", 178.588, 220.000],
  ["M7", 178.588, 260.000],
  ["M7", 178.588, 300.000],
  ["M7", 178.588, 340.000],
  ["M7", 178.588, 380.000],
  ["M7", 178.588, 420.000],
  ["M7", 178.588, 460.000],
  ["M7", 178.588, 500.000],
  ["M7", 178.588, 540.000],
  ["M7", 178.588, 580.000],
  ["M7", 178.588, 620.000],
  ["M7", 178.588, 660.000],
  ["M7", 178.588, 700.000],
  ["M7", 183.988, 20.000],
  ["M7", 183.988, 60.000],
  ["M7", 183.988, 100.000],
  ["M7", 183.988, 140.000],
  ["M7", 183.988, 180.000],
  ["M7", 183.988, 220.000],
  ["M7", 183.988, 260.000],
  ["M7", 183.988, 300.000],
  ["M7", 183.988, 340.000],
  ["M7", 183.988, 380.000],
  ["M7", 183.988, 420.000],
  ["M7", 183.988, 460.000],
  ["M7", 183.988, 500.000],
  ["M7", 183.988, 540.000],
  ["M7", 183.988, 580.000],
  ["M7", 183.988, 620.000],
  ["M7", 183.988, 660.000],
  ["M7", 183.988, 700.000],
  ["M7", 189.388, 20.000],
  ["M7", 189.388, 60.000],
  ["M7", 189.388, 100.000],
  ["M7", 189.388, 140.000],
  ["M7", 189.388, 180.000],
  ["M7", 189.388, 220.000],
  ["M7", 189.388, 260.000],
  ["M7", 189.388, 300.000],
  ["M7", 189.388, 340.000],
  ["M7", 189.388, 380.000],
  ["M7", 189.388, 420.000],
  ["M7", 189.388, 460.000],
  ["M7", 189.388, 500.000],
  ["M7", 189.388, 540.000],
  ["M7", 189.388, 580.000],
  ["M7", 189.388, 620.000],
  ["M7", 189.388, 660.000],
  ["M7", 189.388, 700.000],
  ["M7", 194.788, 20.000],
  ["M7", 194.788, 60.000],
  ["M7", 194.788, 100.000],
  ["M7", 194.788, 140.000],
  ["M7", 194.788, 180.000],
  ["M7", 194.788, 220.000],
  ["M7", 194.788, 260.000],
  ["M7", 194.788, 300.000],
  ["M7", 194.788, 340.000],
  ["M7", 194.788, 380.000],
  ["M7", 194.788, 420.000],
  ["M7", 194.788, 460.000],
  ["M7", 194.788, 500.000],
  ["M7", 194.788, 540.000],
  ["M7", 194.788, 580.000],
  ["M7", 194.788, 620.000],
  ["M7", 194.788, 660.000],
  ["M7", 194.788, 700.000],
  ["M7", 200.188, 20.000],
  ["M7", 200.188, 60.000],
  ["M7", 200.188, 100.000],
  ["M7", 200.188, 140.000],
  ["M7", 200.188, 180.000],
  ["M7", 200.188, 220.000],
  ["M7", 200.188, 260.000],
  ["M7", 200.188, 300.000],
  ["M7", 200.188, 340.000],
  ["M7", 200.188, 380.000],
  ["M7", 200.188, 420.000],
  ["M7", 200.188, 460.000],
  ["M7", 200.188, 500.000],
  ["M7", 200.188, 540.000],
  ["M7", 200.188, 580.000],
  ["M7", 200.188, 620.000],
  ["M7", 200.188, 660.000],
  ["M7", 200.188, 700.000],
  ["M7", 205.588, 20.000],
  ["M7", 205.588, 60.000],
  ["M7", 205.588, 100.000],
  ["M7", 205.588, 140.000],
  ["M7", 205.588, 180.000],
  ["M7", 205.588, 220.000],
  ["M7", 205.588, 260.000],
  ["M7", 205.588, 300.000],
  ["M7", 205.588, 340.000],
  ["M7", 205.588, 380.000],
  ["M7", 205.588, 420.000],
  ["M7", 205.588, 460.000],
  ["M7", 205.588, 500.000],
  ["M7", 205.588, 540.000],
  ["M7", 205.588, 580.000],
  ["M7", 205.588, 620.000],
  ["M7", 205.588, 660.000],
  ["M7", 205.588, 700.000],
]
sources.VSS = [
  ["M7", 4.700, 40.000],
  ["M7", 4.700, 80.000],
  ["M7", 4.700, 120.000],
  ["M7", 4.700, 160.000],
  ["M7", 4.700, 200.000],
  ["M7", 4.700, 240.000],
  ["M7", 4.700, 280.000],
  ["M7", 4.700, 320.000],
  ["M7", 4.700, 360.000],
  ["M7", 4.700, 400.000],
  ["M7", 4.700, 440.000],
  ["M7", 4.700, 480.000],
  ["M7", 4.700, 520.000],
  ["M7", 4.700, 560.000],
  ["M7", 4.700, 600.000],
  ["M7", 4.700, 640.000],
  ["M7", 4.700, 680.000],
  ["M7", 4.700, 720.000],
  ["M7", 10.100, 40.000],
  ["M7", 10.100, 80.000],
  ["M7", 10.100, 120.000],
  ["M7", 10.100, 160.000],
  ["M7", 10.100, 200.000],
  ["M7", 10.100, 240.000],
  ["M7", 10.100, 280.000],
  ["M7", 10.100, 320.000],
  ["M7", 10.100, 360.000],
  ["M7", 10.100, 400.000],
  ["M7", 10.100, 440.000],
  ["M7", 10.100, 480.000],
  ["M7", 10.100, 520.000],
  ["M7", 10.100, 560.000],
  ["M7", 10.100, 600.000],
  ["M7", 10.100, 640.000],
  ["M7", 10.100, 680.000],
  ["M7", 10.100, 720.000],
  ["M7", 15.500, 40.000],
  ["M7", 15.500, 80.000],
  ["M7", 15.500, 120.000],
  ["M7", 15.500, 160.000],
  ["M7", 15.500, 200.000],
  ["M7", 15.500, 240.000],
  ["M7", 15.500, 280.000],
  ["M7", 15.500, 320.000],
  ["M7", 15.500, 360.000],
  ["M7", 15.500, 400.000],
  ["M7", 15.500, 440.000],
  ["M7", 15.500, 480.000],
  ["M7", 15.500, 520.000],
  ["M7", 15.500, 560.000],
  ["M7", 15.500, 600.000],
  ["M7", 15.500, 640.000],
  ["M7", 15.500, 680.000],
  ["M7", 15.500, 720.000],
  ["M7", 20.900, 40.000],
  ["M7", 20.900, 80.000],
  ["M7", 20.900, 120.000],
  ["M7", 20.900, 160.000],
  ["M7", 20.900, 200.000],
  ["M7", 20.900, 240.000],
  ["M7", 20.900, 280.000],
  ["M7", 20.900, 320.000],
  ["M7", 20.900, 360.000],
  ["M7", 20.900, 400.000],
  ["M7", 20.900, 440.000],
  ["M7", 20.900, 480.000],
  ["M7", 20.900, 520.000],
  ["M7", 20.900, 560.000],
  ["M7", 20.900, 600.000],
  ["M7", 20.900, 640.000],
  ["M7", 20.900, 680.000],
  ["M7", 20.900, 720.000],
  ["M7", 26.300, 40.000],
  ["M7", 26.300, 80.000],
  ["M7", 26.300, 120.000],
  ["M7", 26.300, 160.000],
  ["M7", 26.300, 200.000],
  ["M7", 26.300, 240.000],
  ["M7", 26.300, 280.000],
  ["M7", 26.300, 320.000],
  ["M7", 26.300, 360.000],
  ["M7", 26.300, 400.000],
  ["M7", 26.300, 440.000],
  ["M7", 26.300, 480.000],
  ["M7", 26.300, 520.000],
  ["M7", 26.300, 560.000],
  ["M7", 26.300, 600.000],
  ["M7", 26.300, 640.000],
  ["M7", 26.300, 680.000],
  ["M7", 26.300, 720.000],
  ["M7", 31.700, 40.000],
  ["M7", 31.700, 80.000],
  ["M7", 31.700, 120.000],
  ["M7", 31.700, 160.000],
  ["M7", 31.700, 200.000],
  ["M7", 31.700, 240.000],
  ["M7", 31.700, 280.000],
  ["M7", 31.700, 320.000],
  ["M7", 31.700, 360.000],
  ["M7", 31.700, 400.000],
  ["M7", 31.700, 440.000],
  ["M7", 31.700, 480.000],
  ["M7", 31.700, 520.000],
  ["M7", 31.700, 560.000],
  ["M7", 31.700, 600.000],
  ["M7", 31.700, 640.000],
  ["M7", 31.700, 680.000],
  ["M7", 31.700, 720.000],
  ["M7", 37.100, 40.000],
  ["M7", 37.100, 80.000],
  ["M7", 37.100, 120.000],
  ["M7", 37.100, 160.000],
  ["M7", 37.100, 200.000],
  ["M7", 37.100, 240.000],
  ["M7", 37.100, 280.000],
  ["M7", 37.100, 320.000],
  ["M7", 37.100, 360.000],
  ["M7", 37.100, 400.000],
  ["M7", 37.100, 440.000],
  ["M7", 37.100, 480.000],
  ["M7", 37.100, 520.000],
  ["M7", 37.100, 560.000],
  ["M7", 37.100, 600.000],
  ["M7", 37.100, 640.000],
  ["M7", 37.100, 680.000],
  ["M7", 37.100, 720.000],
  ["M7", 42.500, 40.000],
  ["M7", 42.500, 80.000],
  ["M7", 42.500, 120.000],
  ["M7", 42.500, 160.000],
  ["M7", 42.500, 200.000],
  ["M7", 42.500, 240.000],
  ["M7", 42.500, 280.000],
  ["M7", 42.500, 320.000],
  ["M7", 42.500, 360.000],
  ["M7", 42.500, 400.000],
  ["M7", 42.500, 440.000],
  ["M7", 42.500, 480.000],
  ["M7", 42.500, 520.000],
  ["M7", 42.500, 560.000],
  ["M7", 42.500, 600.000],
  ["M7", 42.500, 640.000],
  ["M7", 42.500, 680.000],
  ["M7", 42.500, 720.000],
  ["M7", 47.900, 40.000],
  ["M7", 47.900, 80.000],
  ["M7", 47.900, 120.000],
  ["M7", 47.900, 160.000],
  ["M7", 47.900, 200.000],
  ["M7", 47.900, 240.000],
  ["M7", 47.900, 280.000],
  ["M7", 47.900, 320.000],
  ["M7", 47.900, 360.000],
  ["M7", 47.900, 400.000],
  ["M7", 47.900, 440.000],
  ["M7", 47.900, 480.000],
  ["M7", 47.900, 520.000],
  ["M7", 47.900, 560.000],
  ["M7", 47.900, 600.000],
  ["M7", 47.900, 640.000],
  ["M7", 47.900, 680.000],
  ["M7", 47.900, 720.000],
  ["M7", 53.300, 40.000],
  ["M7", 53.300, 80.000],
  ["M7", 53.300, 120.000],
  ["M7", 53.300, 160.000],
  ["M7", 53.300, 200.000],
  ["M7", 53.300, 240.000],
  ["M7", 53.300, 280.000],
  ["M7", 53.300, 320.000],
  ["M7", 53.300, 360.000],
  ["M7", 53.300, 400.000],
  ["M7", 53.300, 440.000],
  ["M7", 53.300, 480.000],
  ["M7", 53.300, 520.000],
  ["M7", 53.300, 560.000],
  ["M7", 53.300, 600.000],
  ["M7", 53.300, 640.000],
  ["M7", 53.300, 680.000],
  ["M7", 53.300, 720.000],
  ["M7", 58.700, 40.000],
  ["M7", 58.700, 80.000],
  ["M7", 58.700, 120.000],
  ["M7", 58.700, 160.000],
  ["M7", 58.700, 200.000],
  ["M7", 58.700, 240.000],
  ["M7", 58.700, 280.000],
  ["M7", 58.700, 320.000],
  ["M7", 58.700, 360.000],
  ["M7", 58.700, 400.000],
  ["M7", 58.700, 440.000],
  ["M7", 58.700, 480.000],
  ["M7", 58.700, 520.000],
  ["M7", 58.700, 560.000],
  ["M7", 58.700, 600.000],
  ["M7", 58.700, 640.000],
  ["M7", 58.700, 680.000],
  ["M7", 58.700, 720.000],
  ["M7", 64.100, 40.000],
  ["M7", 64.100, 80.000],
  ["M7", 64.100, 120.000],
  ["M7", 64.100, 160.000],
  ["M7", 64.100, 200.000],
  ["M7", 64.100, 240.000],
  ["M7", 64.100, 280.000],
  ["M7", 64.100, 320.000],
  ["M7", 64.100, 360.000],
  ["M7", 64.100, 400.000],
  ["M7", 64.100, 440.000],
  ["M7", 64.100, 480.000],
  ["M7", 64.100, 520.000],
  ["M7", 64.100, 560.000],
  ["M7", 64.100, 600.000],
  ["M7", 64.100, 640.000],
  ["M7", 64.100, 680.000],
  ["M7", 64.100, 720.000],
  ["M7", 69.500, 40.000],
  ["M7", 69.500, 80.000],
  ["M7", 69.500, 120.000],
  ["M7", 69.500, 160.000],
  ["M7", 69.500, 200.000],
  ["M7", 69.500, 240.000],
  ["M7", 69.500, 280.000],
  ["M7", 69.500, 320.000],
  ["M7", 69.500, 360.000],
  ["M7", 69.500, 400.000],
  ["M7", 69.500, 440.000],
  ["M7", 69.500, 480.000],
  ["M7", 69.500, 520.000],
  ["M7", 69.500, 560.000],
  ["M7", 69.500, 600.000],
  ["M7", 69.500, 640.000],
  ["M7", 69.500, 680.000],
  ["M7", 69.500, 720.000],
  ["M7", 74.900, 40.000],
  ["M7", 74.900, 80.000],
  ["M7", 74.900, 120.000],
  ["M7", 74.900, 160.000],
  ["M7", 74.900, 200.000],
  ["M7", 74.900, 240.000],
  ["M7", 74.900, 280.000],
  ["M7", 74.900, 320.000],
  ["M7", 74.900, 360.000],
  ["M7", 74.900, 400.000],
  ["M7", 74.900, 440.000],
  ["M7", 74.900, 480.000],
  ["M7", 74.900, 520.000],
  ["M7", 74.900, 560.000],
  ["M7", 74.900, 600.000],
  ["M7", 74.900, 640.000],
  ["M7", 74.900, 680.000],
  ["M7", 74.900, 720.000],
  ["M7", 80.300, 40.000],
  ["M7", 80.300, 80.000],
  ["M7", 80.300, 120.000],
  ["M7", 80.300, 160.000],
  ["M7", 80.300, 200.000],
  ["M7", 80.300, 240.000],
  ["M7", 80.300, 280.000],
  ["M7", 80.300, 320.000],
  ["M7", 80.300, 360.000],
  ["M7", 80.300, 400.000],
  ["M7", 80.300, 440.000],
  ["M7", 80.300, 480.000],
  ["M7", 80.300, 520.000],
  ["M7", 80.300, 560.000],
  ["M7", 80.300, 600.000],
  ["M7", 80.300, 640.000],
  ["M7", 80.300, 680.000],
  ["M7", 80.300, 720.000],
  ["M7", 85.700, 40.000],
  ["M7", 85.700, 80.000],
  ["M7", 85.700, 120.000],
  ["M7", 85.700, 160.000],
  ["M7", 85.700, 200.000],
  ["M7", 85.700, 240.000],
  ["M7", 85.700, 280.000],
  ["M7", 85.700, 320.000],
  ["M7", 85.700, 360.000],
  ["M7", 85.700, 400.000],
  ["M7", 85.700, 440.000],
  ["M7", 85.700, 480.000],
  ["M7", 85.700, 520.000],
  ["M7", 85.700, 560.000],
  ["M7", 85.700, 600.000],
  ["M7", 85.700, 640.000],
  ["M7", 85.700, 680.000],
  ["M7", 85.700, 720.000],
  ["M7", 91.100, 40.000],
  ["M7", 91.100, 80.000],
  ["M7", 91.100, 120.000],
  ["M7", 91.100, 160.000],
  ["M7", 91.100, 200.000],
  ["M7", 91.100, 240.000],
  ["M7", 91.100, 280.000],
  ["M7", 91.100, 320.000],
  ["M7", 91.100, 360.000],
  ["M7", 91.100, 400.000],
  ["M7", 91.100, 440.000],
  ["M7", 91.100, 480.000],
  ["M7", 91.100, 520.000],
  ["M7", 91.100, 560.000],
  ["M7", 91.100, 600.000],
  ["M7", 91.100, 640.000],
  ["M7", 91.100, 680.000],
  ["M7", 91.100, 720.000],
  ["M7", 96.500, 40.000],
  ["M7", 96.500, 80.000],
  ["M7", 96.500, 120.000],
  ["M7", 96.500, 160.000],
  ["M7", 96.500, 200.000],
  ["M7", 96.500, 240.000],
  ["M7", 96.500, 280.000],
  ["M7", 96.500, 320.000],
  ["M7", 96.500, 360.000],
  ["M7", 96.500, 400.000],
  ["M7", 96.500, 440.000],
  ["M7", 96.500, 480.000],
  ["M7", 96.500, 520.000],
  ["M7", 96.500, 560.000],
  ["M7", 96.500, 600.000],
  ["M7", 96.500, 640.000],
  ["M7", 96.500, 680.000],
  ["M7", 96.500, 720.000],
  ["M7", 101.900, 40.000],
  ["M7", 101.900, 80.000],
  ["M7", 101.900, 120.000],
  ["M7", 101.900, 160.000],
  ["M7", 101.900, 200.000],
  ["M7", 101.900, 240.000],
  ["M7", 101.900, 280.000],
  ["M7", 101.900, 320.000],
  ["M7", 101.900, 360.000],
  ["M7", 101.900, 400.000],
  ["M7", 101.900, 440.000],
  ["M7", 101.900, 480.000],
  ["M7", 101.900, 520.000],
  ["M7", 101.900, 560.000],
  ["M7", 101.900, 600.000],
  ["M7", 101.900, 640.000],
  ["M7", 101.900, 680.000],
  ["M7", 101.900, 720.000],
  ["M7", 107.300, 40.000],
  ["M7", 107.300, 80.000],
  ["M7", 107.300, 120.000],
  ["M7", 107.300, 160.000],
  ["M7", 107.300, 200.000],
  ["M7", 107.300, 240.000],
  ["M7", 107.300, 280.000],
  ["M7", 107.300, 320.000],
  ["M7", 107.300, 360.000],
  ["M7", 107.300, 400.000],
  ["M7", 107.300, 440.000],
  ["M7", 107.300, 480.000],
  ["M7", 107.300, 520.000],
  ["M7", 107.300, 560.000],
  ["M7", 107.300, 600.000],
  ["M7", 107.300, 640.000],
  ["M7", 107.300, 680.000],
  ["M7", 107.300, 720.000],
  ["M7", 112.700, 40.000],
  ["M7", 112.700, 80.000],
  ["M7", 112.700, 120.000],
  ["M7", 112.700, 160.000],
  ["M7", 112.700, 200.000],
  ["M7", 112.700, 240.000],
  ["M7", 112.700, 280.000],
  ["M7", 112.700, 320.000],
  ["M7", 112.700, 360.000],
  ["M7", 112.700, 400.000],
  ["M7", 112.700, 440.000],
  ["M7", 112.700, 480.000],
  ["M7", 112.700, 520.000],
  ["M7", 112.700, 560.000],
  ["M7", 112.700, 600.000],
  ["M7", 112.700, 640.000],
  ["M7", 112.700, 680.000],
  ["M7", 112.700, 720.000],
  ["M7", 118.100, 40.000],
  ["M7", 118.100, 80.000],
  ["M7", 118.100, 120.000],
  ["M7", 118.100, 160.000],
  ["M7", 118.100, 200.000],
  ["M7", 118.100, 240.000],
  ["M7", 118.100, 280.000],
  ["M7", 118.100, 320.000],
  ["M7", 118.100, 360.000],
  ["M7", 118.100, 400.000],
  ["M7", 118.100, 440.000],
  ["M7", 118.100, 480.000],
  ["M7", 118.100, 520.000],
  ["M7", 118.100, 560.000],
  ["M7", 118.100, 600.000],
  ["M7", 118.100, 640.000],
  ["M7", 118.100, 680.000],
  ["M7", 118.100, 720.000],
  ["M7", 123.500, 40.000],
  ["M7", 123.500, 80.000],
  ["M7", 123.500, 120.000],
  ["M7", 123.500, 160.000],
  ["M7", 123.500, 200.000],
  ["M7", 123.500, 240.000],
  ["M7", 123.500, 280.000],
  ["M7", 123.500, 320.000],
  ["M7", 123.500, 360.000],
  ["M7", 123.500, 400.000],
  ["M7", 123.500, 440.000],
  ["M7", 123.500, 480.000],
  ["M7", 123.500, 520.000],
  ["M7", 123.500, 560.000],
  ["M7", 123.500, 600.000],
  ["M7", 123.500, 640.000],
  ["M7", 123.500, 680.000],
  ["M7", 123.500, 720.000],
  ["M7", 128.900, 40.000],
  ["M7", 128.900, 80.000],
  ["M7", 128.900, 120.000],
  ["M7", 128.900, 160.000],
  ["M7", 128.900, 200.000],
  ["M7", 128.900, 240.000],
  ["M7", 128.900, 280.000],
  ["M7", 128.900, 320.000],
  ["M7", 128.900, 360.000],
  ["M7", 128.900, 400.000],
  ["M7", 128.900, 440.000],
  ["M7", 128.900, 480.000],
  ["M7", 128.900, 520.000],
  ["M7", 128.900, 560.000],
  ["M7", 128.900, 600.000],
  ["M7", 128.900, 640.000],
  ["M7", 128.900, 680.000],
  ["M7", 128.900, 720.000],
  ["M7", 134.300, 40.000],
  ["M7", 134.300, 80.000],
  ["M7", 134.300, 120.000],
  ["M7", 134.300, 160.000],
  ["M7", 134.300, 200.000],
  ["M7", 134.300, 240.000],
  ["M7", 134.300, 280.000],
  ["M7", 134.300, 320.000],
  ["M7", 134.300, 360.000],
  ["M7", 134.300, 400.000],
  ["M7", 134.300, 440.000],
  ["M7", 134.300, 480.000],
  ["M7", 134.300, 520.000],
  ["M7", 134.300, 560.000],
  ["M7", 134.300, 600.000],
  ["M7", 134.300, 640.000],
  ["M7", 134.300, 680.000],
  ["M7", 134.300, 720.000],
  ["M7", 139.700, 40.000],
  ["M7", 139.700, 80.000],
  ["M7", 139.700, 120.000],
  ["M7", 139.700, 160.000],
  ["M7", 139.700, 200.000],
  ["M7", 139.700, 240.000],
  ["M7", 139.700, 280.000],
  ["M7", 139.700, 320.000],
  ["M7", 139.700, 360.000],
  ["M7", 139.700, 400.000],
  ["M7", 139.700, 440.000],
  ["M7", 139.700, 480.000],
  ["M7", 139.700, 520.000],
  ["M7", 139.700, 560.000],
  ["M7", 139.700, 600.000],
  ["M7", 139.700, 640.000],
  ["M7", 139.700, 680.000],
  ["M7", 139.700, 720.000],
  ["M7", 145.100, 40.000],
  ["M7", 145.100, 80.000],
  ["M7", 145.100, 120.000],
  ["M7", 145.100, 160.000],
  ["M7", 145.100, 200.000],
  ["M7", 145.100, 240.000],
  ["M7", 145.100, 280.000],
  ["M7", 145.100, 320.000],
  ["M7", 145.100, 360.000],
  ["M7", 145.100, 400.000],
  ["M7", 145.100, 440.000],
  ["M7", 145.100, 480.000],
  ["M7", 145.100, 520.000],
  ["M7", 145.100, 560.000],
  ["M7", 145.100, 600.000],
  ["M7", 145.100, 640.000],
  ["M7", 145.100, 680.000],
  ["M7", 145.100, 720.000],
  ["M7", 150.500, 40.000],
  ["M7", 150.500, 80.000],
  ["M7", 150.500, 120.000],
  ["M7", 150.500, 160.000],
  ["M7", 150.500, 200.000],
  ["M7", 150.500, 240.000],
  ["M7", 150.500, 280.000],
  ["M7", 150.500, 320.000],
  ["M7", 150.500, 360.000],
  ["M7", 150.500, 400.000],
  ["M7", 150.500, 440.000],
  ["M7", 150.500, 480.000],
  ["M7", 150.500, 520.000],
  ["M7", 150.500, 560.000],
  ["M7", 150.500, 600.000],
  ["M7", 150.500, 640.000],
  ["M7", 150.500, 680.000],
  ["M7", 150.500, 720.000],
  ["M7", 155.900, 40.000],
  ["M7", 155.900, 80.000],
  ["M7", 155.900, 120.000],
  ["M7", 155.900, 160.000],
  ["M7", 155.900, 200.000],
  ["M7", 155.900, 240.000],
  ["M7", 155.900, 280.000],
  ["M7", 155.900, 320.000],
  ["M7", 155.900, 360.000],
  ["M7", 155.900, 400.000],
  ["M7", 155.900, 440.000],
  ["M7", 155.900, 480.000],
  ["M7", 155.900, 520.000],
  ["M7", 155.900, 560.000],
  ["M7", 155.900, 600.000],
  ["M7", 155.900, 640.000],
  ["M7", 155.900, 680.000],
  ["M7", 155.900, 720.000],
  ["M7", 161.300, 40.000],
  ["M7", 161.300, 80.000],
  ["M7", 161.300, 120.000],
  ["M7", 161.300, 160.000],
  ["M7", 161.300, 200.000],
  ["M7", 161.300, 240.000],
  ["M7", 161.300, 280.000],
  ["M7", 161.300, 320.000],
  ["M7", 161.300, 360.000],
  ["M7", 161.300, 400.000],
  ["M7", 161.300, 440.000],
  ["M7", 161.300, 480.000],
  ["M7", 161.300, 520.000],
  ["M7", 161.300, 560.000],
  ["M7", 161.300, 600.000],
  ["M7", 161.300, 640.000],
  ["M7", 161.300, 680.000],
  ["M7", 161.300, 720.000],
  ["M7", 166.700, 40.000],
  ["M7", 166.700, 80.000],
  ["M7", 166.700, 120.000],
  ["M7", 166.700, 160.000],
  ["M7", 166.700, 200.000],
  ["M7", 166.700, 240.000],
  ["M7", 166.700, 280.000],
  ["M7", 166.700, 320.000],
  ["M7", 166.700, 360.000],
  ["M7", 166.700, 400.000],
  ["M7", 166.700, 440.000],
  ["M7", 166.700, 480.000],
  ["M7", 166.700, 520.000],
  ["M7", 166.700, 560.000],
  ["M7", 166.700, 600.000],
  ["M7", 166.700, 640.000],
  ["M7", 166.700, 680.000],
  ["M7", 166.700, 720.000],
  ["M7", 172.100, 40.000],
  ["M7", 172.100, 80.000],
  ["M7", 172.100, 120.000],
  ["M7", 172.100, 160.000],
  ["M7", 172.100, 200.000],
  ["M7", 172.100, 240.000],
  ["M7", 172.100, 280.000],
  ["M7", 172.100, 320.000],
  ["M7", 172.100, 360.000],
  ["M7", 172.100, 400.000],
  ["M7", 172.100, 440.000],
  ["M7", 172.100, 480.000],
  ["M7", 172.100, 520.000],
  ["M7", 172.100, 560.000],
  ["M7", 172.100, 600.000],
  ["M7", 172.100, 640.000],
  ["M7", 172.100, 680.000],
  ["M7", 172.100, 720.000],
  ["M7", 177.500, 40.000],
  ["M7", 177.500, 80.000],
  ["M7", 177.500, 120.000],
  ["M7", 177.500, 160.000],
  ["M7", 177.500, 200.000],
  ["M7", 177.500, 240.000],
  ["M7", 177.500, 280.000],
  ["M7", 177.500, 320.000],
  ["M7", 177.500, 360.000],
  ["M7", 177.500, 400.000],
  ["M7", 177.500, 440.000],
  ["M7", 177.500, 480.000],
  ["M7", 177.500, 520.000],
  ["M7", 177.500, 560.000],
  ["M7", 177.500, 600.000],
  ["M7", 177.500, 640.000],
  ["M7", 177.500, 680.000],
  ["M7", 177.500, 720.000],
  ["M7", 182.900, 40.000],
  ["M7", 182.900, 80.000],
  ["M7", 182.900, 120.000],
  ["M7", 182.900, 160.000],
  ["M7", 182.900, 200.000],
  ["M7", 182.900, 240.000],
  ["M7", 182.900, 280.000],
  ["M7", 182.900, 320.000],
  ["M7", 182.900, 360.000],
  ["M7", 182.900, 400.000],
  ["M7", 182.900, 440.000],
  ["M7", 182.900, 480.000],
  ["M7", 182.900, 520.000],
  ["M7", 182.900, 560.000],
  ["M7", 182.900, 600.000],
  ["M7", 182.900, 640.000],
  ["M7", 182.900, 680.000],
  ["M7", 182.900, 720.000],
  ["M7", 188.300, 40.000],
  ["M7", 188.300, 80.000],
  ["M7", 188.300, 120.000],
  ["M7", 188.300, 160.000],
  ["M7", 188.300, 200.000],
  ["M7", 188.300, 240.000],
  ["M7", 188.300, 280.000],
  ["M7", 188.300, 320.000],
  ["M7", 188.300, 360.000],
  ["M7", 188.300, 400.000],
  ["M7", 188.300, 440.000],
  ["M7", 188.300, 480.000],
  ["M7", 188.300, 520.000],
  ["M7", 188.300, 560.000],
  ["M7", 188.300, 600.000],
  ["M7", 188.300, 640.000],
  ["M7", 188.300, 680.000],
  ["M7", 188.300, 720.000],
  ["M7", 193.700, 40.000],
  ["M7", 193.700, 80.000],
  ["M7", 193.700, 120.000],
  ["M7", 193.700, 160.000],
  ["M7", 193.700, 200.000],
  ["M7", 193.700, 240.000],
  ["M7", 193.700, 280.000],
  ["M7", 193.700, 320.000],
  ["M7", 193.700, 360.000],
  ["M7", 193.700, 400.000],
  ["M7", 193.700, 440.000],
  ["M7", 193.700, 480.000],
  ["M7", 193.700, 520.000],
  ["M7", 193.700, 560.000],
  ["M7", 193.700, 600.000],
  ["M7", 193.700, 640.000],
  ["M7", 193.700, 680.000],
  ["M7", 193.700, 720.000],
  ["M7", 199.100, 40.000],
  ["M7", 199.100, 80.000],
  ["M7", 199.100, 120.000],
  ["M7", 199.100, 160.000],
  ["M7", 199.100, 200.000],
  ["M7", 199.100, 240.000],
  ["M7", 199.100, 280.000],
  ["M7", 199.100, 320.000],
  ["M7", 199.100, 360.000],
  ["M7", 199.100, 400.000],
  ["M7", 199.100, 440.000],
  ["M7", 199.100, 480.000],
  ["M7", 199.100, 520.000],
  ["M7", 199.100, 560.000],
  ["M7", 199.100, 600.000],
  ["M7", 199.100, 640.000],
  ["M7", 199.100, 680.000],
  ["M7", 199.100, 720.000],
  ["M7", 204.500, 40.000],
  ["M7", 204.500, 80.000],
  ["M7", 204.500, 120.000],
  ["M7", 204.500, 160.000],
  ["M7", 204.500, 200.000],
  ["M7", 204.500, 240.000],
  ["M7", 204.500, 280.000],
  ["M7", 204.500, 320.000],
  ["M7", 204.500, 360.000],
  ["M7", 204.500, 400.000],
  ["M7", 204.500, 440.000],
  ["M7", 204.500, 480.000],
  ["M7", 204.500, 520.000],
  ["M7", 204.500, 560.000],
  ["M7", 204.500, 600.000],
  ["M7", 204.500, 640.000],
  ["M7", 204.500, 680.000],
  ["M7", 204.500, 720.000],
]
