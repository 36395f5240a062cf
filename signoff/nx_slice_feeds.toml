# written by scripts/slice_feeds.py from build/nx_exchange/final.def (u_slice0) and build/nx_slice/views/nx_slice.lef
[power]
sources.VDD = [
  ["M5", 4.4580, 4.2860],
  ["M5", 4.4580, 9.7260],
  ["M5", 4.4580, 15.1660],
  ["M5", 4.4580, 20.6060],
  ["M5", 4.4580, 26.0460],
  ["M5", 4.4580, 31.4860],
  ["M5", 4.4580, 36.9260],
  ["M5", 4.4580, 42.3660],
  ["M5", 4.4580, 47.8060],
  ["M5", 4.4580, 53.2460],
  ["M5", 4.4580, 58.6860],
  ["M5", 4.4580, 64.1260],
  ["M5", 4.4580, 69.5660],
  ["M5", 4.4580, 75.0060],
  ["M5", 4.4580, 80.4460],
  ["M5", 4.4580, 85.8860],
  ["M5", 4.4580, 91.3260],
  ["M5", 4.4580, 96.7660],
  ["M5", 4.4580, 102.2060],
  ["M5", 4.4580, 107.6460],
  ["M5", 4.4580, 113.0860],
  ["M5", 4.4580, 118.5260],
  ["M5", 4.4580, 123.9660],
  ["M5", 4.4580, 129.4060],
  ["M5", 4.4580, 134.8460],
  ["M5", 4.4580, 140.2860],
  ["M5", 4.4580, 145.7260],
  ["M5", 4.4580, 151.1660],
  ["M5", 4.4580, 156.6060],
  ["M5", 4.4580, 162.0460],
  ["M5", 4.4580, 167.4860],
  ["M5", 4.4580, 172.9260],
  ["M5", 4.4580, 178.3660],
  ["M5", 9.8580, 4.2860],
  ["M5", 9.8580, 9.7260],
  ["M5", 9.8580, 15.1660],
  ["M5", 9.8580, 20.6060],
  ["M5", 9.8580, 26.0460],
  ["M5", 9.8580, 31.4860],
  ["M5", 9.8580, 36.9260],
  ["M5", 9.8580, 42.3660],
  ["M5", 9.8580, 47.8060],
  ["M5", 9.8580, 53.2460],
  ["M5", 9.8580, 58.6860],
  ["M5", 9.8580, 64.1260],
  ["M5", 9.8580, 69.5660],
  ["M5", 9.8580, 75.0060],
  ["M5", 9.8580, 80.4460],
  ["M5", 9.8580, 85.8860],
  ["M5", 9.8580, 91.3260],
  ["M5", 9.8580, 96.7660],
  ["M5", 9.8580, 102.2060],
  ["M5", 9.8580, 107.6460],
  ["M5", 9.8580, 113.0860],
  ["M5", 9.8580, 118.5260],
  ["M5", 9.8580, 123.9660],
  ["M5", 9.8580, 129.4060],
  ["M5", 9.8580, 134.8460],
  ["M5", 9.8580, 140.2860],
  ["M5", 9.8580, 145.7260],
  ["M5", 9.8580, 151.1660],
  ["M5", 9.8580, 156.6060],
  ["M5", 9.8580, 162.0460],
  ["M5", 9.8580, 167.4860],
  ["M5", 9.8580, 172.9260],
  ["M5", 9.8580, 178.3660],
  ["M5", 15.2580, 4.2860],
  ["M5", 15.2580, 9.7260],
  ["M5", 15.2580, 15.1660],
  ["M5", 15.2580, 20.6060],
  ["M5", 15.2580, 26.0460],
  ["M5", 15.2580, 31.4860],
  ["M5", 15.2580, 36.9260],
  ["M5", 15.2580, 42.3660],
  ["M5", 15.2580, 47.8060],
  ["M5", 15.2580, 53.2460],
  ["M5", 15.2580, 58.6860],
  ["M5", 15.2580, 64.1260],
  ["M5", 15.2580, 69.5660],
  ["M5", 15.2580, 75.0060],
  ["M5", 15.2580, 80.4460],
  ["M5", 15.2580, 85.8860],
  ["M5", 15.2580, 91.3260],
  ["M5", 15.2580, 96.7660],
  ["M5", 15.2580, 102.2060],
  ["M5", 15.2580, 107.6460],
  ["M5", 15.2580, 113.0860],
  ["M5", 15.2580, 118.5260],
  ["M5", 15.2580, 123.9660],
  ["M5", 15.2580, 129.4060],
  ["M5", 15.2580, 134.8460],
  ["M5", 15.2580, 140.2860],
  ["M5", 15.2580, 145.7260],
  ["M5", 15.2580, 151.1660],
  ["M5", 15.2580, 156.6060],
  ["M5", 15.2580, 162.0460],
  ["M5", 15.2580, 167.4860],
  ["M5", 15.2580, 172.9260],
  ["M5", 15.2580, 178.3660],
  ["M5", 20.6580, 4.2860],
  ["M5", 20.6580, 9.7260],
  ["M5", 20.6580, 15.1660],
  ["M5", 20.6580, 20.6060],
  ["M5", 20.6580, 26.0460],
  ["M5", 20.6580, 31.4860],
  ["M5", 20.6580, 36.9260],
  ["M5", 20.6580, 42.3660],
  ["M5", 20.6580, 47.8060],
  ["M5", 20.6580, 53.2460],
  ["M5", 20.6580, 58.6860],
  ["M5", 20.6580, 64.1260],
  ["M5", 20.6580, 69.5660],
  ["M5", 20.6580, 75.0060],
  ["M5", 20.6580, 80.4460],
  ["M5", 20.6580, 85.8860],
  ["M5", 20.6580, 91.3260],
  ["M5", 20.6580, 96.7660],
  ["M5", 20.6580, 102.2060],
  ["M5", 20.6580, 107.6460],
  ["M5", 20.6580, 113.0860],
  ["M5", 20.6580, 118.5260],
  ["M5", 20.6580, 123.9660],
  ["M5", 20.6580, 129.4060],
  ["M5", 20.6580, 134.8460],
  ["M5", 20.6580, 140.2860],
  ["M5", 20.6580, 145.7260],
  ["M5", 20.6580, 151.1660],
  ["M5", 20.6580, 156.6060],
  ["M5", 20.6580, 162.0460],
  ["M5", 20.6580, 167.4860],
  ["M5", 20.6580, 172.9260],
  ["M5", 20.6580, 178.3660],
  ["M5", 26.0580, 4.2860],
  ["M5", 26.0580, 9.7260],
  ["M5", 26.0580, 15.1660],
  ["M5", 26.0580, 20.6060],
  ["M5", 26.0580, 26.0460],
  ["M5", 26.0580, 31.4860],
  ["M5", 26.0580, 36.9260],
  ["M5", 26.0580, 42.3660],
  ["M5", 26.0580, 47.8060],
  ["M5", 26.0580, 53.2460],
  ["M5", 26.0580, 58.6860],
  ["M5", 26.0580, 64.1260],
  ["M5", 26.0580, 69.5660],
  ["M5", 26.0580, 75.0060],
  ["M5", 26.0580, 80.4460],
  ["M5", 26.0580, 85.8860],
  ["M5", 26.0580, 91.3260],
  ["M5", 26.0580, 96.7660],
  ["M5", 26.0580, 102.2060],
  ["M5", 26.0580, 107.6460],
  ["M5", 26.0580, 113.0860],
  ["M5", 26.0580, 118.5260],
  ["M5", 26.0580, 123.9660],
  ["M5", 26.0580, 129.4060],
  ["M5", 26.0580, 134.8460],
  ["M5", 26.0580, 140.2860],
  ["M5", 26.0580, 145.7260],
  ["M5", 26.0580, 151.1660],
  ["M5", 26.0580, 156.6060],
  ["M5", 26.0580, 162.0460],
  ["M5", 26.0580, 167.4860],
  ["M5", 26.0580, 172.9260],
  ["M5", 26.0580, 178.3660],
  ["M5", 31.4580, 4.2860],
  ["M5", 31.4580, 9.7260],
  ["M5", 31.4580, 15.1660],
  ["M5", 31.4580, 20.6060],
  ["M5", 31.4580, 26.0460],
  ["M5", 31.4580, 31.4860],
  ["M5", 31.4580, 36.9260],
  ["M5", 31.4580, 42.3660],
  ["M5", 31.4580, 47.8060],
  ["M5", 31.4580, 53.2460],
  ["M5", 31.4580, 58.6860],
  ["M5", 31.4580, 64.1260],
  ["M5", 31.4580, 69.5660],
  ["M5", 31.4580, 75.0060],
  ["M5", 31.4580, 80.4460],
  ["M5", 31.4580, 85.8860],
  ["M5", 31.4580, 91.3260],
  ["M5", 31.4580, 96.7660],
  ["M5", 31.4580, 102.2060],
  ["M5", 31.4580, 107.6460],
  ["M5", 31.4580, 113.0860],
  ["M5", 31.4580, 118.5260],
  ["M5", 31.4580, 123.9660],
  ["M5", 31.4580, 129.4060],
  ["M5", 31.4580, 134.8460],
  ["M5", 31.4580, 140.2860],
  ["M5", 31.4580, 145.7260],
  ["M5", 31.4580, 151.1660],
  ["M5", 31.4580, 156.6060],
  ["M5", 31.4580, 162.0460],
  ["M5", 31.4580, 167.4860],
  ["M5", 31.4580, 172.9260],
  ["M5", 31.4580, 178.3660],
  ["M5", 36.8580, 4.2860],
  ["M5", 36.8580, 9.7260],
  ["M5", 36.8580, 15.1660],
  ["M5", 36.8580, 20.6060],
  ["M5", 36.8580, 26.0460],
  ["M5", 36.8580, 31.4860],
  ["M5", 36.8580, 36.9260],
  ["M5", 36.8580, 42.3660],
  ["M5", 36.8580, 47.8060],
  ["M5", 36.8580, 53.2460],
  ["M5", 36.8580, 58.6860],
  ["M5", 36.8580, 64.1260],
  ["M5", 36.8580, 69.5660],
  ["M5", 36.8580, 75.0060],
  ["M5", 36.8580, 80.4460],
  ["M5", 36.8580, 85.8860],
  ["M5", 36.8580, 91.3260],
  ["M5", 36.8580, 96.7660],
  ["M5", 36.8580, 102.2060],
  ["M5", 36.8580, 107.6460],
  ["M5", 36.8580, 113.0860],
  ["M5", 36.8580, 118.5260],
  ["M5", 36.8580, 123.9660],
  ["M5", 36.8580, 129.4060],
  ["M5", 36.8580, 134.8460],
  ["M5", 36.8580, 140.2860],
  ["M5", 36.8580, 145.7260],
  ["M5", 36.8580, 151.1660],
  ["M5", 36.8580, 156.6060],
  ["M5", 36.8580, 162.0460],
  ["M5", 36.8580, 167.4860],
  ["M5", 36.8580, 172.9260],
  ["M5", 36.8580, 178.3660],
  ["M5", 42.2580, 4.2860],
  ["M5", 42.2580, 9.7260],
  ["M5", 42.2580, 15.1660],
  ["M5", 42.2580, 20.6060],
  ["M5", 42.2580, 26.0460],
  ["M5", 42.2580, 31.4860],
  ["M5", 42.2580, 36.9260],
  ["M5", 42.2580, 42.3660],
  ["M5", 42.2580, 47.8060],
  ["M5", 42.2580, 53.2460],
  ["M5", 42.2580, 58.6860],
  ["M5", 42.2580, 64.1260],
  ["M5", 42.2580, 69.5660],
  ["M5", 42.2580, 75.0060],
  ["M5", 42.2580, 80.4460],
  ["M5", 42.2580, 85.8860],
  ["M5", 42.2580, 91.3260],
  ["M5", 42.2580, 96.7660],
  ["M5", 42.2580, 102.2060],
  ["M5", 42.2580, 107.6460],
  ["M5", 42.2580, 113.0860],
  ["M5", 42.2580, 118.5260],
  ["M5", 42.2580, 123.9660],
  ["M5", 42.2580, 129.4060],
  ["M5", 42.2580, 134.8460],
  ["M5", 42.2580, 140.2860],
  ["M5", 42.2580, 145.7260],
  ["M5", 42.2580, 151.1660],
  ["M5", 42.2580, 156.6060],
  ["M5", 42.2580, 162.0460],
  ["M5", 42.2580, 167.4860],
  ["M5", 42.2580, 172.9260],
  ["M5", 42.2580, 178.3660],
  ["M5", 47.6580, 4.2860],
  ["M5", 47.6580, 9.7260],
  ["M5", 47.6580, 15.1660],
  ["M5", 47.6580, 20.6060],
  ["M5", 47.6580, 26.0460],
  ["M5", 47.6580, 31.4860],
  ["M5", 47.6580, 36.9260],
  ["M5", 47.6580, 42.3660],
  ["M5", 47.6580, 47.8060],
  ["M5", 47.6580, 53.2460],
  ["M5", 47.6580, 58.6860],
  ["M5", 47.6580, 64.1260],
  ["M5", 47.6580, 69.5660],
  ["M5", 47.6580, 75.0060],
  ["M5", 47.6580, 80.4460],
  ["M5", 47.6580, 85.8860],
  ["M5", 47.6580, 91.3260],
  ["M5", 47.6580, 96.7660],
  ["M5", 47.6580, 102.2060],
  ["M5", 47.6580, 107.6460],
  ["M5", 47.6580, 113.0860],
  ["M5", 47.6580, 118.5260],
  ["M5", 47.6580, 123.9660],
  ["M5", 47.6580, 129.4060],
  ["M5", 47.6580, 134.8460],
  ["M5", 47.6580, 140.2860],
  ["M5", 47.6580, 145.7260],
  ["M5", 47.6580, 151.1660],
  ["M5", 47.6580, 156.6060],
  ["M5", 47.6580, 162.0460],
  ["M5", 47.6580, 167.4860],
  ["M5", 47.6580, 172.9260],
  ["M5", 47.6580, 178.3660],
  ["M5", 53.0580, 4.2860],
  ["M5", 53.0580, 9.7260],
  ["M5", 53.0580, 15.1660],
  ["M5", 53.0580, 20.6060],
  ["M5", 53.0580, 26.0460],
  ["M5", 53.0580, 31.4860],
  ["M5", 53.0580, 36.9260],
  ["M5", 53.0580, 42.3660],
  ["M5", 53.0580, 47.8060],
  ["M5", 53.0580, 53.2460],
  ["M5", 53.0580, 58.6860],
  ["M5", 53.0580, 64.1260],
  ["M5", 53.0580, 69.5660],
  ["M5", 53.0580, 75.0060],
  ["M5", 53.0580, 80.4460],
  ["M5", 53.0580, 85.8860],
  ["M5", 53.0580, 91.3260],
  ["M5", 53.0580, 96.7660],
  ["M5", 53.0580, 102.2060],
  ["M5", 53.0580, 107.6460],
  ["M5", 53.0580, 113.0860],
  ["M5", 53.0580, 118.5260],
  ["M5", 53.0580, 123.9660],
  ["M5", 53.0580, 129.4060],
  ["M5", 53.0580, 134.8460],
  ["M5", 53.0580, 140.2860],
  ["M5", 53.0580, 145.7260],
  ["M5", 53.0580, 151.1660],
  ["M5", 53.0580, 156.6060],
  ["M5", 53.0580, 162.0460],
  ["M5", 53.0580, 167.4860],
  ["M5", 53.0580, 172.9260],
  ["M5", 53.0580, 178.3660],
  ["M5", 58.4580, 4.2860],
  ["M5", 58.4580, 9.7260],
  ["M5", 58.4580, 15.1660],
  ["M5", 58.4580, 20.6060],
  ["M5", 58.4580, 26.0460],
  ["M5", 58.4580, 31.4860],
  ["M5", 58.4580, 36.9260],
  ["M5", 58.4580, 42.3660],
  ["M5", 58.4580, 47.8060],
  ["M5", 58.4580, 53.2460],
  ["M5", 58.4580, 58.6860],
  ["M5", 58.4580, 64.1260],
  ["M5", 58.4580, 69.5660],
  ["M5", 58.4580, 75.0060],
  ["M5", 58.4580, 80.4460],
  ["M5", 58.4580, 85.8860],
  ["M5", 58.4580, 91.3260],
  ["M5", 58.4580, 96.7660],
  ["M5", 58.4580, 102.2060],
  ["M5", 58.4580, 107.6460],
  ["M5", 58.4580, 113.0860],
  ["M5", 58.4580, 118.5260],
  ["M5", 58.4580, 123.9660],
  ["M5", 58.4580, 129.4060],
  ["M5", 58.4580, 134.8460],
  ["M5", 58.4580, 140.2860],
  ["M5", 58.4580, 145.7260],
  ["M5", 58.4580, 151.1660],
  ["M5", 58.4580, 156.6060],
  ["M5", 58.4580, 162.0460],
  ["M5", 58.4580, 167.4860],
  ["M5", 58.4580, 172.9260],
  ["M5", 58.4580, 178.3660],
  ["M5", 63.8580, 4.2860],
  ["M5", 63.8580, 9.7260],
  ["M5", 63.8580, 15.1660],
  ["M5", 63.8580, 20.6060],
  ["M5", 63.8580, 26.0460],
  ["M5", 63.8580, 31.4860],
  ["M5", 63.8580, 36.9260],
  ["M5", 63.8580, 42.3660],
  ["M5", 63.8580, 47.8060],
  ["M5", 63.8580, 53.2460],
  ["M5", 63.8580, 58.6860],
  ["M5", 63.8580, 64.1260],
  ["M5", 63.8580, 69.5660],
  ["M5", 63.8580, 75.0060],
  ["M5", 63.8580, 80.4460],
  ["M5", 63.8580, 85.8860],
  ["M5", 63.8580, 91.3260],
  ["M5", 63.8580, 96.7660],
  ["M5", 63.8580, 102.2060],
  ["M5", 63.8580, 107.6460],
  ["M5", 63.8580, 113.0860],
  ["M5", 63.8580, 118.5260],
  ["M5", 63.8580, 123.9660],
  ["M5", 63.8580, 129.4060],
  ["M5", 63.8580, 134.8460],
  ["M5", 63.8580, 140.2860],
  ["M5", 63.8580, 145.7260],
  ["M5", 63.8580, 151.1660],
  ["M5", 63.8580, 156.6060],
  ["M5", 63.8580, 162.0460],
  ["M5", 63.8580, 167.4860],
  ["M5", 63.8580, 172.9260],
  ["M5", 63.8580, 178.3660],
  ["M5", 69.2580, 4.2860],
  ["M5", 69.2580, 9.7260],
  ["M5", 69.2580, 15.1660],
  ["M5", 69.2580, 20.6060],
  ["M5", 69.2580, 26.0460],
  ["M5", 69.2580, 31.4860],
  ["M5", 69.2580, 36.9260],
  ["M5", 69.2580, 42.3660],
  ["M5", 69.2580, 47.8060],
  ["M5", 69.2580, 53.2460],
  ["M5", 69.2580, 58.6860],
  ["M5", 69.2580, 64.1260],
  ["M5", 69.2580, 69.5660],
  ["M5", 69.2580, 75.0060],
  ["M5", 69.2580, 80.4460],
  ["M5", 69.2580, 85.8860],
  ["M5", 69.2580, 91.3260],
  ["M5", 69.2580, 96.7660],
  ["M5", 69.2580, 102.2060],
  ["M5", 69.2580, 107.6460],
  ["M5", 69.2580, 113.0860],
  ["M5", 69.2580, 118.5260],
  ["M5", 69.2580, 123.9660],
  ["M5", 69.2580, 129.4060],
  ["M5", 69.2580, 134.8460],
  ["M5", 69.2580, 140.2860],
  ["M5", 69.2580, 145.7260],
  ["M5", 69.2580, 151.1660],
  ["M5", 69.2580, 156.6060],
  ["M5", 69.2580, 162.0460],
  ["M5", 69.2580, 167.4860],
  ["M5", 69.2580, 172.9260],
  ["M5", 69.2580, 178.3660],
  ["M5", 74.6580, 4.2860],
  ["M5", 74.6580, 9.7260],
  ["M5", 74.6580, 15.1660],
  ["M5", 74.6580, 20.6060],
  ["M5", 74.6580, 26.0460],
  ["M5", 74.6580, 31.4860],
  ["M5", 74.6580, 36.9260],
  ["M5", 74.6580, 42.3660],
  ["M5", 74.6580, 47.8060],
  ["M5", 74.6580, 53.2460],
  ["M5", 74.6580, 58.6860],
  ["M5", 74.6580, 64.1260],
  ["M5", 74.6580, 69.5660],
  ["M5", 74.6580, 75.0060],
  ["M5", 74.6580, 80.4460],
  ["M5", 74.6580, 85.8860],
  ["M5", 74.6580, 91.3260],
  ["M5", 74.6580, 96.7660],
  ["M5", 74.6580, 102.2060],
  ["M5", 74.6580, 107.6460],
  ["M5", 74.6580, 113.0860],
  ["M5", 74.6580, 118.5260],
  ["M5", 74.6580, 123.9660],
  ["M5", 74.6580, 129.4060],
  ["M5", 74.6580, 134.8460],
  ["M5", 74.6580, 140.2860],
  ["M5", 74.6580, 145.7260],
  ["M5", 74.6580, 151.1660],
  ["M5", 74.6580, 156.6060],
  ["M5", 74.6580, 162.0460],
  ["M5", 74.6580, 167.4860],
  ["M5", 74.6580, 172.9260],
  ["M5", 74.6580, 178.3660],
  ["M5", 80.0580, 4.2860],
  ["M5", 80.0580, 9.7260],
  ["M5", 80.0580, 15.1660],
  ["M5", 80.0580, 20.6060],
  ["M5", 80.0580, 26.0460],
  ["M5", 80.0580, 31.4860],
  ["M5", 80.0580, 36.9260],
  ["M5", 80.0580, 42.3660],
  ["M5", 80.0580, 47.8060],
  ["M5", 80.0580, 53.2460],
  ["M5", 80.0580, 58.6860],
  ["M5", 80.0580, 64.1260],
  ["M5", 80.0580, 69.5660],
  ["M5", 80.0580, 75.0060],
  ["M5", 80.0580, 80.4460],
  ["M5", 80.0580, 85.8860],
  ["M5", 80.0580, 91.3260],
  ["M5", 80.0580, 96.7660],
  ["M5", 80.0580, 102.2060],
  ["M5", 80.0580, 107.6460],
  ["M5", 80.0580, 113.0860],
  ["M5", 80.0580, 118.5260],
  ["M5", 80.0580, 123.9660],
  ["M5", 80.0580, 129.4060],
  ["M5", 80.0580, 134.8460],
  ["M5", 80.0580, 140.2860],
  ["M5", 80.0580, 145.7260],
  ["M5", 80.0580, 151.1660],
  ["M5", 80.0580, 156.6060],
  ["M5", 80.0580, 162.0460],
  ["M5", 80.0580, 167.4860],
  ["M5", 80.0580, 172.9260],
  ["M5", 80.0580, 178.3660],
  ["M5", 85.4580, 4.2860],
  ["M5", 85.4580, 9.7260],
  ["M5", 85.4580, 15.1660],
  ["M5", 85.4580, 20.6060],
  ["M5", 85.4580, 26.0460],
  ["M5", 85.4580, 31.4860],
  ["M5", 85.4580, 36.9260],
  ["M5", 85.4580, 42.3660],
  ["M5", 85.4580, 47.8060],
  ["M5", 85.4580, 53.2460],
  ["M5", 85.4580, 58.6860],
  ["M5", 85.4580, 64.1260],
  ["M5", 85.4580, 69.5660],
  ["M5", 85.4580, 75.0060],
  ["M5", 85.4580, 80.4460],
  ["M5", 85.4580, 85.8860],
  ["M5", 85.4580, 91.3260],
  ["M5", 85.4580, 96.7660],
  ["M5", 85.4580, 102.2060],
  ["M5", 85.4580, 107.6460],
  ["M5", 85.4580, 113.0860],
  ["M5", 85.4580, 118.5260],
  ["M5", 85.4580, 123.9660],
  ["M5", 85.4580, 129.4060],
  ["M5", 85.4580, 134.8460],
  ["M5", 85.4580, 140.2860],
  ["M5", 85.4580, 145.7260],
  ["M5", 85.4580, 151.1660],
  ["M5", 85.4580, 156.6060],
  ["M5", 85.4580, 162.0460],
  ["M5", 85.4580, 167.4860],
  ["M5", 85.4580, 172.9260],
  ["M5", 85.4580, 178.3660],
  ["M5", 88.1580, 4.2860],
  ["M5", 88.1580, 9.7260],
  ["M5", 88.1580, 15.1660],
  ["M5", 88.1580, 20.6060],
  ["M5", 88.1580, 26.0460],
  ["M5", 88.1580, 31.4860],
  ["M5", 88.1580, 36.9260],
  ["M5", 88.1580, 42.3660],
  ["M5", 88.1580, 47.8060],
  ["M5", 88.1580, 53.2460],
  ["M5", 88.1580, 58.6860],
  ["M5", 88.1580, 64.1260],
  ["M5", 88.1580, 69.5660],
  ["M5", 88.1580, 75.0060],
  ["M5", 88.1580, 80.4460],
  ["M5", 88.1580, 85.8860],
  ["M5", 88.1580, 91.3260],
  ["M5", 88.1580, 96.7660],
  ["M5", 88.1580, 102.2060],
  ["M5", 88.1580, 107.6460],
  ["M5", 88.1580, 113.0860],
  ["M5", 88.1580, 118.5260],
  ["M5", 88.1580, 123.9660],
  ["M5", 88.1580, 129.4060],
  ["M5", 88.1580, 134.8460],
  ["M5", 88.1580, 140.2860],
  ["M5", 88.1580, 145.7260],
  ["M5", 88.1580, 151.1660],
  ["M5", 88.1580, 156.6060],
  ["M5", 88.1580, 162.0460],
  ["M5", 88.1580, 167.4860],
  ["M5", 88.1580, 172.9260],
  ["M5", 88.1580, 178.3660],
  ["M5", 90.8580, 4.2860],
  ["M5", 90.8580, 9.7260],
  ["M5", 90.8580, 15.1660],
  ["M5", 90.8580, 20.6060],
  ["M5", 90.8580, 26.0460],
  ["M5", 90.8580, 31.4860],
  ["M5", 90.8580, 36.9260],
  ["M5", 90.8580, 42.3660],
  ["M5", 90.8580, 47.8060],
  ["M5", 90.8580, 53.2460],
  ["M5", 90.8580, 58.6860],
  ["M5", 90.8580, 64.1260],
  ["M5", 90.8580, 69.5660],
  ["M5", 90.8580, 75.0060],
  ["M5", 90.8580, 80.4460],
  ["M5", 90.8580, 85.8860],
  ["M5", 90.8580, 91.3260],
  ["M5", 90.8580, 96.7660],
  ["M5", 90.8580, 102.2060],
  ["M5", 90.8580, 107.6460],
  ["M5", 90.8580, 113.0860],
  ["M5", 90.8580, 118.5260],
  ["M5", 90.8580, 123.9660],
  ["M5", 90.8580, 129.4060],
  ["M5", 90.8580, 134.8460],
  ["M5", 90.8580, 140.2860],
  ["M5", 90.8580, 145.7260],
  ["M5", 90.8580, 151.1660],
  ["M5", 90.8580, 156.6060],
  ["M5", 90.8580, 162.0460],
  ["M5", 90.8580, 167.4860],
  ["M5", 90.8580, 172.9260],
  ["M5", 90.8580, 178.3660],
]
sources.VSS = [
  ["M5", 4.2660, 3.6140],
  ["M5", 4.2660, 9.0540],
  ["M5", 4.2660, 14.4940],
  ["M5", 4.2660, 19.9340],
  ["M5", 4.2660, 25.3740],
  ["M5", 4.2660, 30.8140],
  ["M5", 4.2660, 36.2540],
  ["M5", 4.2660, 41.6940],
  ["M5", 4.2660, 47.1340],
  ["M5", 4.2660, 52.5740],
  ["M5", 4.2660, 58.0140],
  ["M5", 4.2660, 63.4540],
  ["M5", 4.2660, 68.8940],
  ["M5", 4.2660, 74.3340],
  ["M5", 4.2660, 79.7740],
  ["M5", 4.2660, 85.2140],
  ["M5", 4.2660, 90.6540],
  ["M5", 4.2660, 96.0940],
  ["M5", 4.2660, 101.5340],
  ["M5", 4.2660, 106.9740],
  ["M5", 4.2660, 112.4140],
  ["M5", 4.2660, 117.8540],
  ["M5", 4.2660, 123.2940],
  ["M5", 4.2660, 128.7340],
  ["M5", 4.2660, 134.1740],
  ["M5", 4.2660, 139.6140],
  ["M5", 4.2660, 145.0540],
  ["M5", 4.2660, 150.4940],
  ["M5", 4.2660, 155.9340],
  ["M5", 4.2660, 161.3740],
  ["M5", 4.2660, 166.8140],
  ["M5", 4.2660, 172.2540],
  ["M5", 4.2660, 177.6940],
  ["M5", 9.6660, 3.6140],
  ["M5", 9.6660, 9.0540],
  ["M5", 9.6660, 14.4940],
  ["M5", 9.6660, 19.9340],
  ["M5", 9.6660, 25.3740],
  ["M5", 9.6660, 30.8140],
  ["M5", 9.6660, 36.2540],
  ["M5", 9.6660, 41.6940],
  ["M5", 9.6660, 47.1340],
  ["M5", 9.6660, 52.5740],
  ["M5", 9.6660, 58.0140],
  ["M5", 9.6660, 63.4540],
  ["M5", 9.6660, 68.8940],
  ["M5", 9.6660, 74.3340],
  ["M5", 9.6660, 79.7740],
  ["M5", 9.6660, 85.2140],
  ["M5", 9.6660, 90.6540],
  ["M5", 9.6660, 96.0940],
  ["M5", 9.6660, 101.5340],
  ["M5", 9.6660, 106.9740],
  ["M5", 9.6660, 112.4140],
  ["M5", 9.6660, 117.8540],
  ["M5", 9.6660, 123.2940],
  ["M5", 9.6660, 128.7340],
  ["M5", 9.6660, 134.1740],
  ["M5", 9.6660, 139.6140],
  ["M5", 9.6660, 145.0540],
  ["M5", 9.6660, 150.4940],
  ["M5", 9.6660, 155.9340],
  ["M5", 9.6660, 161.3740],
  ["M5", 9.6660, 166.8140],
  ["M5", 9.6660, 172.2540],
  ["M5", 9.6660, 177.6940],
  ["M5", 15.0660, 3.6140],
  ["M5", 15.0660, 9.0540],
  ["M5", 15.0660, 14.4940],
  ["M5", 15.0660, 19.9340],
  ["M5", 15.0660, 25.3740],
  ["M5", 15.0660, 30.8140],
  ["M5", 15.0660, 36.2540],
  ["M5", 15.0660, 41.6940],
  ["M5", 15.0660, 47.1340],
  ["M5", 15.0660, 52.5740],
  ["M5", 15.0660, 58.0140],
  ["M5", 15.0660, 63.4540],
  ["M5", 15.0660, 68.8940],
  ["M5", 15.0660, 74.3340],
  ["M5", 15.0660, 79.7740],
  ["M5", 15.0660, 85.2140],
  ["M5", 15.0660, 90.6540],
  ["M5", 15.0660, 96.0940],
  ["M5", 15.0660, 101.5340],
  ["M5", 15.0660, 106.9740],
  ["M5", 15.0660, 112.4140],
  ["M5", 15.0660, 117.8540],
  ["M5", 15.0660, 123.2940],
  ["M5", 15.0660, 128.7340],
  ["M5", 15.0660, 134.1740],
  ["M5", 15.0660, 139.6140],
  ["M5", 15.0660, 145.0540],
  ["M5", 15.0660, 150.4940],
  ["M5", 15.0660, 155.9340],
  ["M5", 15.0660, 161.3740],
  ["M5", 15.0660, 166.8140],
  ["M5", 15.0660, 172.2540],
  ["M5", 15.0660, 177.6940],
  ["M5", 20.4660, 3.6140],
  ["M5", 20.4660, 9.0540],
  ["M5", 20.4660, 14.4940],
  ["M5", 20.4660, 19.9340],
  ["M5", 20.4660, 25.3740],
  ["M5", 20.4660, 30.8140],
  ["M5", 20.4660, 36.2540],
  ["M5", 20.4660, 41.6940],
  ["M5", 20.4660, 47.1340],
  ["M5", 20.4660, 52.5740],
  ["M5", 20.4660, 58.0140],
  ["M5", 20.4660, 63.4540],
  ["M5", 20.4660, 68.8940],
  ["M5", 20.4660, 74.3340],
  ["M5", 20.4660, 79.7740],
  ["M5", 20.4660, 85.2140],
  ["M5", 20.4660, 90.6540],
  ["M5", 20.4660, 96.0940],
  ["M5", 20.4660, 101.5340],
  ["M5", 20.4660, 106.9740],
  ["M5", 20.4660, 112.4140],
  ["M5", 20.4660, 117.8540],
  ["M5", 20.4660, 123.2940],
  ["M5", 20.4660, 128.7340],
  ["M5", 20.4660, 134.1740],
  ["M5", 20.4660, 139.6140],
  ["M5", 20.4660, 145.0540],
  ["M5", 20.4660, 150.4940],
  ["M5", 20.4660, 155.9340],
  ["M5", 20.4660, 161.3740],
  ["M5", 20.4660, 166.8140],
  ["M5", 20.4660, 172.2540],
  ["M5", 20.4660, 177.6940],
  ["M5", 25.8660, 3.6140],
  ["M5", 25.8660, 9.0540],
  ["M5", 25.8660, 14.4940],
  ["M5", 25.8660, 19.9340],
  ["M5", 25.8660, 25.3740],
  ["M5", 25.8660, 30.8140],
  ["M5", 25.8660, 36.2540],
  ["M5", 25.8660, 41.6940],
  ["M5", 25.8660, 47.1340],
  ["M5", 25.8660, 52.5740],
  ["M5", 25.8660, 58.0140],
  ["M5", 25.8660, 63.4540],
  ["M5", 25.8660, 68.8940],
  ["M5", 25.8660, 74.3340],
  ["M5", 25.8660, 79.7740],
  ["M5", 25.8660, 85.2140],
  ["M5", 25.8660, 90.6540],
  ["M5", 25.8660, 96.0940],
  ["M5", 25.8660, 101.5340],
  ["M5", 25.8660, 106.9740],
  ["M5", 25.8660, 112.4140],
  ["M5", 25.8660, 117.8540],
  ["M5", 25.8660, 123.2940],
  ["M5", 25.8660, 128.7340],
  ["M5", 25.8660, 134.1740],
  ["M5", 25.8660, 139.6140],
  ["M5", 25.8660, 145.0540],
  ["M5", 25.8660, 150.4940],
  ["M5", 25.8660, 155.9340],
  ["M5", 25.8660, 161.3740],
  ["M5", 25.8660, 166.8140],
  ["M5", 25.8660, 172.2540],
  ["M5", 25.8660, 177.6940],
  ["M5", 31.2660, 3.6140],
  ["M5", 31.2660, 9.0540],
  ["M5", 31.2660, 14.4940],
  ["M5", 31.2660, 19.9340],
  ["M5", 31.2660, 25.3740],
  ["M5", 31.2660, 30.8140],
  ["M5", 31.2660, 36.2540],
  ["M5", 31.2660, 41.6940],
  ["M5", 31.2660, 47.1340],
  ["M5", 31.2660, 52.5740],
  ["M5", 31.2660, 58.0140],
  ["M5", 31.2660, 63.4540],
  ["M5", 31.2660, 68.8940],
  ["M5", 31.2660, 74.3340],
  ["M5", 31.2660, 79.7740],
  ["M5", 31.2660, 85.2140],
  ["M5", 31.2660, 90.6540],
  ["M5", 31.2660, 96.0940],
  ["M5", 31.2660, 101.5340],
  ["M5", 31.2660, 106.9740],
  ["M5", 31.2660, 112.4140],
  ["M5", 31.2660, 117.8540],
  ["M5", 31.2660, 123.2940],
  ["M5", 31.2660, 128.7340],
  ["M5", 31.2660, 134.1740],
  ["M5", 31.2660, 139.6140],
  ["M5", 31.2660, 145.0540],
  ["M5", 31.2660, 150.4940],
  ["M5", 31.2660, 155.9340],
  ["M5", 31.2660, 161.3740],
  ["M5", 31.2660, 166.8140],
  ["M5", 31.2660, 172.2540],
  ["M5", 31.2660, 177.6940],
  ["M5", 36.6660, 3.6140],
  ["M5", 36.6660, 9.0540],
  ["M5", 36.6660, 14.4940],
  ["M5", 36.6660, 19.9340],
  ["M5", 36.6660, 25.3740],
  ["M5", 36.6660, 30.8140],
  ["M5", 36.6660, 36.2540],
  ["M5", 36.6660, 41.6940],
  ["M5", 36.6660, 47.1340],
  ["M5", 36.6660, 52.5740],
  ["M5", 36.6660, 58.0140],
  ["M5", 36.6660, 63.4540],
  ["M5", 36.6660, 68.8940],
  ["M5", 36.6660, 74.3340],
  ["M5", 36.6660, 79.7740],
  ["M5", 36.6660, 85.2140],
  ["M5", 36.6660, 90.6540],
  ["M5", 36.6660, 96.0940],
  ["M5", 36.6660, 101.5340],
  ["M5", 36.6660, 106.9740],
  ["M5", 36.6660, 112.4140],
  ["M5", 36.6660, 117.8540],
  ["M5", 36.6660, 123.2940],
  ["M5", 36.6660, 128.7340],
  ["M5", 36.6660, 134.1740],
  ["M5", 36.6660, 139.6140],
  ["M5", 36.6660, 145.0540],
  ["M5", 36.6660, 150.4940],
  ["M5", 36.6660, 155.9340],
  ["M5", 36.6660, 161.3740],
  ["M5", 36.6660, 166.8140],
  ["M5", 36.6660, 172.2540],
  ["M5", 36.6660, 177.6940],
  ["M5", 42.0660, 3.6140],
  ["M5", 42.0660, 9.0540],
  ["M5", 42.0660, 14.4940],
  ["M5", 42.0660, 19.9340],
  ["M5", 42.0660, 25.3740],
  ["M5", 42.0660, 30.8140],
  ["M5", 42.0660, 36.2540],
  ["M5", 42.0660, 41.6940],
  ["M5", 42.0660, 47.1340],
  ["M5", 42.0660, 52.5740],
  ["M5", 42.0660, 58.0140],
  ["M5", 42.0660, 63.4540],
  ["M5", 42.0660, 68.8940],
  ["M5", 42.0660, 74.3340],
  ["M5", 42.0660, 79.7740],
  ["M5", 42.0660, 85.2140],
  ["M5", 42.0660, 90.6540],
  ["M5", 42.0660, 96.0940],
  ["M5", 42.0660, 101.5340],
  ["M5", 42.0660, 106.9740],
  ["M5", 42.0660, 112.4140],
  ["M5", 42.0660, 117.8540],
  ["M5", 42.0660, 123.2940],
  ["M5", 42.0660, 128.7340],
  ["M5", 42.0660, 134.1740],
  ["M5", 42.0660, 139.6140],
  ["M5", 42.0660, 145.0540],
  ["M5", 42.0660, 150.4940],
  ["M5", 42.0660, 155.9340],
  ["M5", 42.0660, 161.3740],
  ["M5", 42.0660, 166.8140],
  ["M5", 42.0660, 172.2540],
  ["M5", 42.0660, 177.6940],
  ["M5", 47.4660, 3.6140],
  ["M5", 47.4660, 9.0540],
  ["M5", 47.4660, 14.4940],
  ["M5", 47.4660, 19.9340],
  ["M5", 47.4660, 25.3740],
  ["M5", 47.4660, 30.8140],
  ["M5", 47.4660, 36.2540],
  ["M5", 47.4660, 41.6940],
  ["M5", 47.4660, 47.1340],
  ["M5", 47.4660, 52.5740],
  ["M5", 47.4660, 58.0140],
  ["M5", 47.4660, 63.4540],
  ["M5", 47.4660, 68.8940],
  ["M5", 47.4660, 74.3340],
  ["M5", 47.4660, 79.7740],
  ["M5", 47.4660, 85.2140],
  ["M5", 47.4660, 90.6540],
  ["M5", 47.4660, 96.0940],
  ["M5", 47.4660, 101.5340],
  ["M5", 47.4660, 106.9740],
  ["M5", 47.4660, 112.4140],
  ["M5", 47.4660, 117.8540],
  ["M5", 47.4660, 123.2940],
  ["M5", 47.4660, 128.7340],
  ["M5", 47.4660, 134.1740],
  ["M5", 47.4660, 139.6140],
  ["M5", 47.4660, 145.0540],
  ["M5", 47.4660, 150.4940],
  ["M5", 47.4660, 155.9340],
  ["M5", 47.4660, 161.3740],
  ["M5", 47.4660, 166.8140],
  ["M5", 47.4660, 172.2540],
  ["M5", 47.4660, 177.6940],
  ["M5", 52.8660, 3.6140],
  ["M5", 52.8660, 9.0540],
  ["M5", 52.8660, 14.4940],
  ["M5", 52.8660, 19.9340],
  ["M5", 52.8660, 25.3740],
  ["M5", 52.8660, 30.8140],
  ["M5", 52.8660, 36.2540],
  ["M5", 52.8660, 41.6940],
  ["M5", 52.8660, 47.1340],
  ["M5", 52.8660, 52.5740],
  ["M5", 52.8660, 58.0140],
  ["M5", 52.8660, 63.4540],
  ["M5", 52.8660, 68.8940],
  ["M5", 52.8660, 74.3340],
  ["M5", 52.8660, 79.7740],
  ["M5", 52.8660, 85.2140],
  ["M5", 52.8660, 90.6540],
  ["M5", 52.8660, 96.0940],
  ["M5", 52.8660, 101.5340],
  ["M5", 52.8660, 106.9740],
  ["M5", 52.8660, 112.4140],
  ["M5", 52.8660, 117.8540],
  ["M5", 52.8660, 123.2940],
  ["M5", 52.8660, 128.7340],
  ["M5", 52.8660, 134.1740],
  ["M5", 52.8660, 139.6140],
  ["M5", 52.8660, 145.0540],
  ["M5", 52.8660, 150.4940],
  ["M5", 52.8660, 155.9340],
  ["M5", 52.8660, 161.3740],
  ["M5", 52.8660, 166.8140],
  ["M5", 52.8660, 172.2540],
  ["M5", 52.8660, 177.6940],
  ["M5", 58.2660, 3.6140],
  ["M5", 58.2660, 9.0540],
  ["M5", 58.2660, 14.4940],
  ["M5", 58.2660, 19.9340],
  ["M5", 58.2660, 25.3740],
  ["M5", 58.2660, 30.8140],
  ["M5", 58.2660, 36.2540],
  ["M5", 58.2660, 41.6940],
  ["M5", 58.2660, 47.1340],
  ["M5", 58.2660, 52.5740],
  ["M5", 58.2660, 58.0140],
  ["M5", 58.2660, 63.4540],
  ["M5", 58.2660, 68.8940],
  ["M5", 58.2660, 74.3340],
  ["M5", 58.2660, 79.7740],
  ["M5", 58.2660, 85.2140],
  ["M5", 58.2660, 90.6540],
  ["M5", 58.2660, 96.0940],
  ["M5", 58.2660, 101.5340],
  ["M5", 58.2660, 106.9740],
  ["M5", 58.2660, 112.4140],
  ["M5", 58.2660, 117.8540],
  ["M5", 58.2660, 123.2940],
  ["M5", 58.2660, 128.7340],
  ["M5", 58.2660, 134.1740],
  ["M5", 58.2660, 139.6140],
  ["M5", 58.2660, 145.0540],
  ["M5", 58.2660, 150.4940],
  ["M5", 58.2660, 155.9340],
  ["M5", 58.2660, 161.3740],
  ["M5", 58.2660, 166.8140],
  ["M5", 58.2660, 172.2540],
  ["M5", 58.2660, 177.6940],
  ["M5", 63.6660, 3.6140],
  ["M5", 63.6660, 9.0540],
  ["M5", 63.6660, 14.4940],
  ["M5", 63.6660, 19.9340],
  ["M5", 63.6660, 25.3740],
  ["M5", 63.6660, 30.8140],
  ["M5", 63.6660, 36.2540],
  ["M5", 63.6660, 41.6940],
  ["M5", 63.6660, 47.1340],
  ["M5", 63.6660, 52.5740],
  ["M5", 63.6660, 58.0140],
  ["M5", 63.6660, 63.4540],
  ["M5", 63.6660, 68.8940],
  ["M5", 63.6660, 74.3340],
  ["M5", 63.6660, 79.7740],
  ["M5", 63.6660, 85.2140],
  ["M5", 63.6660, 90.6540],
  ["M5", 63.6660, 96.0940],
  ["M5", 63.6660, 101.5340],
  ["M5", 63.6660, 106.9740],
  ["M5", 63.6660, 112.4140],
  ["M5", 63.6660, 117.8540],
  ["M5", 63.6660, 123.2940],
  ["M5", 63.6660, 128.7340],
  ["M5", 63.6660, 134.1740],
  ["M5", 63.6660, 139.6140],
  ["M5", 63.6660, 145.0540],
  ["M5", 63.6660, 150.4940],
  ["M5", 63.6660, 155.9340],
  ["M5", 63.6660, 161.3740],
  ["M5", 63.6660, 166.8140],
  ["M5", 63.6660, 172.2540],
  ["M5", 63.6660, 177.6940],
  ["M5", 69.0660, 3.6140],
  ["M5", 69.0660, 9.0540],
  ["M5", 69.0660, 14.4940],
  ["M5", 69.0660, 19.9340],
  ["M5", 69.0660, 25.3740],
  ["M5", 69.0660, 30.8140],
  ["M5", 69.0660, 36.2540],
  ["M5", 69.0660, 41.6940],
  ["M5", 69.0660, 47.1340],
  ["M5", 69.0660, 52.5740],
  ["M5", 69.0660, 58.0140],
  ["M5", 69.0660, 63.4540],
  ["M5", 69.0660, 68.8940],
  ["M5", 69.0660, 74.3340],
  ["M5", 69.0660, 79.7740],
  ["M5", 69.0660, 85.2140],
  ["M5", 69.0660, 90.6540],
  ["M5", 69.0660, 96.0940],
  ["M5", 69.0660, 101.5340],
  ["M5", 69.0660, 106.9740],
  ["M5", 69.0660, 112.4140],
  ["M5", 69.0660, 117.8540],
  ["M5", 69.0660, 123.2940],
  ["M5", 69.0660, 128.7340],
  ["M5", 69.0660, 134.1740],
  ["M5", 69.0660, 139.6140],
  ["M5", 69.0660, 145.0540],
  ["M5", 69.0660, 150.4940],
  ["M5", 69.0660, 155.9340],
  ["M5", 69.0660, 161.3740],
  ["M5", 69.0660, 166.8140],
  ["M5", 69.0660, 172.2540],
  ["M5", 69.0660, 177.6940],
  ["M5", 74.4660, 3.6140],
  ["M5", 74.4660, 9.0540],
  ["M5", 74.4660, 14.4940],
  ["M5", 74.4660, 19.9340],
  ["M5", 74.4660, 25.3740],
  ["M5", 74.4660, 30.8140],
  ["M5", 74.4660, 36.2540],
  ["M5", 74.4660, 41.6940],
  ["M5", 74.4660, 47.1340],
  ["M5", 74.4660, 52.5740],
  ["M5", 74.4660, 58.0140],
  ["M5", 74.4660, 63.4540],
  ["M5", 74.4660, 68.8940],
  ["M5", 74.4660, 74.3340],
  ["M5", 74.4660, 79.7740],
  ["M5", 74.4660, 85.2140],
  ["M5", 74.4660, 90.6540],
  ["M5", 74.4660, 96.0940],
  ["M5", 74.4660, 101.5340],
  ["M5", 74.4660, 106.9740],
  ["M5", 74.4660, 112.4140],
  ["M5", 74.4660, 117.8540],
  ["M5", 74.4660, 123.2940],
  ["M5", 74.4660, 128.7340],
  ["M5", 74.4660, 134.1740],
  ["M5", 74.4660, 139.6140],
  ["M5", 74.4660, 145.0540],
  ["M5", 74.4660, 150.4940],
  ["M5", 74.4660, 155.9340],
  ["M5", 74.4660, 161.3740],
  ["M5", 74.4660, 166.8140],
  ["M5", 74.4660, 172.2540],
  ["M5", 74.4660, 177.6940],
  ["M5", 79.8660, 3.6140],
  ["M5", 79.8660, 9.0540],
  ["M5", 79.8660, 14.4940],
  ["M5", 79.8660, 19.9340],
  ["M5", 79.8660, 25.3740],
  ["M5", 79.8660, 30.8140],
  ["M5", 79.8660, 36.2540],
  ["M5", 79.8660, 41.6940],
  ["M5", 79.8660, 47.1340],
  ["M5", 79.8660, 52.5740],
  ["M5", 79.8660, 58.0140],
  ["M5", 79.8660, 63.4540],
  ["M5", 79.8660, 68.8940],
  ["M5", 79.8660, 74.3340],
  ["M5", 79.8660, 79.7740],
  ["M5", 79.8660, 85.2140],
  ["M5", 79.8660, 90.6540],
  ["M5", 79.8660, 96.0940],
  ["M5", 79.8660, 101.5340],
  ["M5", 79.8660, 106.9740],
  ["M5", 79.8660, 112.4140],
  ["M5", 79.8660, 117.8540],
  ["M5", 79.8660, 123.2940],
  ["M5", 79.8660, 128.7340],
  ["M5", 79.8660, 134.1740],
  ["M5", 79.8660, 139.6140],
  ["M5", 79.8660, 145.0540],
  ["M5", 79.8660, 150.4940],
  ["M5", 79.8660, 155.9340],
  ["M5", 79.8660, 161.3740],
  ["M5", 79.8660, 166.8140],
  ["M5", 79.8660, 172.2540],
  ["M5", 79.8660, 177.6940],
  ["M5", 85.2660, 3.6140],
  ["M5", 85.2660, 9.0540],
  ["M5", 85.2660, 14.4940],
  ["M5", 85.2660, 19.9340],
  ["M5", 85.2660, 25.3740],
  ["M5", 85.2660, 30.8140],
  ["M5", 85.2660, 36.2540],
  ["M5", 85.2660, 41.6940],
  ["M5", 85.2660, 47.1340],
  ["M5", 85.2660, 52.5740],
  ["M5", 85.2660, 58.0140],
  ["M5", 85.2660, 63.4540],
  ["M5", 85.2660, 68.8940],
  ["M5", 85.2660, 74.3340],
  ["M5", 85.2660, 79.7740],
  ["M5", 85.2660, 85.2140],
  ["M5", 85.2660, 90.6540],
  ["M5", 85.2660, 96.0940],
  ["M5", 85.2660, 101.5340],
  ["M5", 85.2660, 106.9740],
  ["M5", 85.2660, 112.4140],
  ["M5", 85.2660, 117.8540],
  ["M5", 85.2660, 123.2940],
  ["M5", 85.2660, 128.7340],
  ["M5", 85.2660, 134.1740],
  ["M5", 85.2660, 139.6140],
  ["M5", 85.2660, 145.0540],
  ["M5", 85.2660, 150.4940],
  ["M5", 85.2660, 155.9340],
  ["M5", 85.2660, 161.3740],
  ["M5", 85.2660, 166.8140],
  ["M5", 85.2660, 172.2540],
  ["M5", 85.2660, 177.6940],
  ["M5", 87.9660, 3.6140],
  ["M5", 87.9660, 9.0540],
  ["M5", 87.9660, 14.4940],
  ["M5", 87.9660, 19.9340],
  ["M5", 87.9660, 25.3740],
  ["M5", 87.9660, 30.8140],
  ["M5", 87.9660, 36.2540],
  ["M5", 87.9660, 41.6940],
  ["M5", 87.9660, 47.1340],
  ["M5", 87.9660, 52.5740],
  ["M5", 87.9660, 58.0140],
  ["M5", 87.9660, 63.4540],
  ["M5", 87.9660, 68.8940],
  ["M5", 87.9660, 74.3340],
  ["M5", 87.9660, 79.7740],
  ["M5", 87.9660, 85.2140],
  ["M5", 87.9660, 90.6540],
  ["M5", 87.9660, 96.0940],
  ["M5", 87.9660, 101.5340],
  ["M5", 87.9660, 106.9740],
  ["M5", 87.9660, 112.4140],
  ["M5", 87.9660, 117.8540],
  ["M5", 87.9660, 123.2940],
  ["M5", 87.9660, 128.7340],
  ["M5", 87.9660, 134.1740],
  ["M5", 87.9660, 139.6140],
  ["M5", 87.9660, 145.0540],
  ["M5", 87.9660, 150.4940],
  ["M5", 87.9660, 155.9340],
  ["M5", 87.9660, 161.3740],
  ["M5", 87.9660, 166.8140],
  ["M5", 87.9660, 172.2540],
  ["M5", 87.9660, 177.6940],
  ["M5", 90.6660, 3.6140],
  ["M5", 90.6660, 9.0540],
  ["M5", 90.6660, 14.4940],
  ["M5", 90.6660, 19.9340],
  ["M5", 90.6660, 25.3740],
  ["M5", 90.6660, 30.8140],
  ["M5", 90.6660, 36.2540],
  ["M5", 90.6660, 41.6940],
  ["M5", 90.6660, 47.1340],
  ["M5", 90.6660, 52.5740],
  ["M5", 90.6660, 58.0140],
  ["M5", 90.6660, 63.4540],
  ["M5", 90.6660, 68.8940],
  ["M5", 90.6660, 74.3340],
  ["M5", 90.6660, 79.7740],
  ["M5", 90.6660, 85.2140],
  ["M5", 90.6660, 90.6540],
  ["M5", 90.6660, 96.0940],
  ["M5", 90.6660, 101.5340],
  ["M5", 90.6660, 106.9740],
  ["M5", 90.6660, 112.4140],
  ["M5", 90.6660, 117.8540],
  ["M5", 90.6660, 123.2940],
  ["M5", 90.6660, 128.7340],
  ["M5", 90.6660, 134.1740],
  ["M5", 90.6660, 139.6140],
  ["M5", 90.6660, 145.0540],
  ["M5", 90.6660, 150.4940],
  ["M5", 90.6660, 155.9340],
  ["M5", 90.6660, 161.3740],
  ["M5", 90.6660, 166.8140],
  ["M5", 90.6660, 172.2540],
  ["M5", 90.6660, 177.6940],
]
