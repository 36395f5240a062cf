# written by scripts/slice_feeds.py from build/nx_exchange/final.def (u_slice0) and build/nx_slice/views/nx_slice.lef
[power]
sources.VDD = [
  ["M5", 4.4580, 4.0000],
  ["M5", 4.4580, 9.4400],
  ["M5", 4.4580, 14.8800],
  ["M5", 4.4580, 20.3200],
  ["M5", 4.4580, 25.7600],
  ["M5", 4.4580, 31.2000],
  ["M5", 4.4580, 36.6400],
  ["M5", 4.4580, 42.0800],
  ["M5", 4.4580, 47.5200],
  ["M5", 4.4580, 52.9600],
  ["M5", 4.4580, 58.4000],
  ["M5", 4.4580, 63.8400],
  ["M5", 4.4580, 69.2800],
  ["M5", 4.4580, 74.7200],
  ["M5", 4.4580, 80.1600],
  ["M5", 4.4580, 85.6000],
  ["M5", 4.4580, 91.0400],
  ["M5", 4.4580, 96.4800],
  ["M5", 4.4580, 101.9200],
  ["M5", 4.4580, 107.3600],
  ["M5", 4.4580, 112.8000],
  ["M5", 4.4580, 118.2400],
  ["M5", 4.4580, 123.6800],
  ["M5", 4.4580, 129.1200],
  ["M5", 4.4580, 134.5600],
  ["M5", 4.4580, 140.0000],
  ["M5", 4.4580, 145.4400],
  ["M5", 4.4580, 150.8800],
  ["M5", 4.4580, 156.3200],
  ["M5", 4.4580, 161.7600],
  ["M5", 4.4580, 167.2000],
  ["M5", 4.4580, 172.6400],
  ["M5", 4.4580, 178.0800],
  ["M5", 9.8580, 4.0000],
  ["M5", 9.8580, 9.4400],
  ["M5", 9.8580, 14.8800],
  ["M5", 9.8580, 20.3200],
  ["M5", 9.8580, 25.7600],
  ["M5", 9.8580, 31.2000],
  ["M5", 9.8580, 36.6400],
  ["M5", 9.8580, 42.0800],
  ["M5", 9.8580, 47.5200],
  ["M5", 9.8580, 52.9600],
  ["M5", 9.8580, 58.4000],
  ["M5", 9.8580, 63.8400],
  ["M5", 9.8580, 69.2800],
  ["M5", 9.8580, 74.7200],
  ["M5", 9.8580, 80.1600],
  ["M5", 9.8580, 85.6000],
  ["M5", 9.8580, 91.0400],
  ["M5", 9.8580, 96.4800],
  ["M5", 9.8580, 101.9200],
  ["M5", 9.8580, 107.3600],
  ["M5", 9.8580, 112.8000],
  ["M5", 9.8580, 118.2400],
  ["M5", 9.8580, 123.6800],
  ["M5", 9.8580, 129.1200],
  ["M5", 9.8580, 134.5600],
  ["M5", 9.8580, 140.0000],
  ["M5", 9.8580, 145.4400],
  ["M5", 9.8580, 150.8800],
  ["M5", 9.8580, 156.3200],
  ["M5", 9.8580, 161.7600],
  ["M5", 9.8580, 167.2000],
  ["M5", 9.8580, 172.6400],
  ["M5", 9.8580, 178.0800],
  ["M5", 15.2580, 4.0000],
  ["M5", 15.2580, 9.4400],
  ["M5", 15.2580, 14.8800],
  ["M5", 15.2580, 20.3200],
  ["M5", 15.2580, 25.7600],
  ["M5", 15.2580, 31.2000],
  ["M5", 15.2580, 36.6400],
  ["M5", 15.2580, 42.0800],
  ["M5", 15.2580, 47.5200],
  ["M5", 15.2580, 52.9600],
  ["M5", 15.2580, 58.4000],
  ["M5", 15.2580, 63.8400],
  ["M5", 15.2580, 69.2800],
  ["M5", 15.2580, 74.7200],
  ["M5", 15.2580, 80.1600],
  ["M5", 15.2580, 85.6000],
  ["M5", 15.2580, 91.0400],
  ["M5", 15.2580, 96.4800],
  ["M5", 15.2580, 101.9200],
  ["M5", 15.2580, 107.3600],
  ["M5", 15.2580, 112.8000],
  ["M5", 15.2580, 118.2400],
  ["M5", 15.2580, 123.6800],
  ["M5", 15.2580, 129.1200],
  ["M5", 15.2580, 134.5600],
  ["M5", 15.2580, 140.0000],
  ["M5", 15.2580, 145.4400],
  ["M5", 15.2580, 150.8800],
  ["M5", 15.2580, 156.3200],
  ["M5", 15.2580, 161.7600],
  ["M5", 15.2580, 167.2000],
  ["M5", 15.2580, 172.6400],
  ["M5", 15.2580, 178.0800],
  ["M5", 20.6580, 4.0000],
  ["M5", 20.6580, 9.4400],
  ["M5", 20.6580, 14.8800],
  ["M5", 20.6580, 20.3200],
  ["M5", 20.6580, 25.7600],
  ["M5", 20.6580, 31.2000],
  ["M5", 20.6580, 36.6400],
  ["M5", 20.6580, 42.0800],
  ["M5", 20.6580, 47.5200],
  ["M5", 20.6580, 52.9600],
  ["M5", 20.6580, 58.4000],
  ["M5", 20.6580, 63.8400],
  ["M5", 20.6580, 69.2800],
  ["M5", 20.6580, 74.7200],
  ["M5", 20.6580, 80.1600],
  ["M5", 20.6580, 85.6000],
  ["M5", 20.6580, 91.0400],
  ["M5", 20.6580, 96.4800],
  ["M5", 20.6580, 101.9200],
  ["M5", 20.6580, 107.3600],
  ["M5", 20.6580, 112.8000],
  ["M5", 20.6580, 118.2400],
  ["M5", 20.6580, 123.6800],
  ["M5", 20.6580, 129.1200],
  ["M5", 20.6580, 134.5600],
  ["M5", 20.6580, 140.0000],
  ["M5", 20.6580, 145.4400],
  ["M5", 20.6580, 150.8800],
  ["M5", 20.6580, 156.3200],
  ["M5", 20.6580, 161.7600],
  ["M5", 20.6580, 167.2000],
  ["M5", 20.6580, 172.6400],
  ["M5", 20.6580, 178.0800],
  ["M5", 26.0580, 4.0000],
  ["M5", 26.0580, 9.4400],
  ["M5", 26.0580, 14.8800],
  ["M5", 26.0580, 20.3200],
  ["M5", 26.0580, 25.7600],
  ["M5", 26.0580, 31.2000],
  ["M5", 26.0580, 36.6400],
  ["M5", 26.0580, 42.0800],
  ["M5", 26.0580, 47.5200],
  ["M5", 26.0580, 52.9600],
  ["M5", 26.0580, 58.4000],
  ["M5", 26.0580, 63.8400],
  ["M5", 26.0580, 69.2800],
  ["M5", 26.0580, 74.7200],
  ["M5", 26.0580, 80.1600],
  ["M5", 26.0580, 85.6000],
  ["M5", 26.0580, 91.0400],
  ["M5", 26.0580, 96.4800],
  ["M5", 26.0580, 101.9200],
  ["M5", 26.0580, 107.3600],
  ["M5", 26.0580, 112.8000],
  ["M5", 26.0580, 118.2400],
  ["M5", 26.0580, 123.6800],
  ["M5", 26.0580, 129.1200],
  ["M5", 26.0580, 134.5600],
  ["M5", 26.0580, 140.0000],
  ["M5", 26.0580, 145.4400],
  ["M5", 26.0580, 150.8800],
  ["M5", 26.0580, 156.3200],
  ["M5", 26.0580, 161.7600],
  ["M5", 26.0580, 167.2000],
  ["M5", 26.0580, 172.6400],
  ["M5", 26.0580, 178.0800],
  ["M5", 31.4580, 4.0000],
  ["M5", 31.4580, 9.4400],
  ["M5", 31.4580, 14.8800],
  ["M5", 31.4580, 20.3200],
  ["M5", 31.4580, 25.7600],
  ["M5", 31.4580, 31.2000],
  ["M5", 31.4580, 36.6400],
  ["M5", 31.4580, 42.0800],
  ["M5", 31.4580, 47.5200],
  ["M5", 31.4580, 52.9600],
  ["M5", 31.4580, 58.4000],
  ["M5", 31.4580, 63.8400],
  ["M5", 31.4580, 69.2800],
  ["M5", 31.4580, 74.7200],
  ["M5", 31.4580, 80.1600],
  ["M5", 31.4580, 85.6000],
  ["M5", 31.4580, 91.0400],
  ["M5", 31.4580, 96.4800],
  ["M5", 31.4580, 101.9200],
  ["M5", 31.4580, 107.3600],
  ["M5", 31.4580, 112.8000],
  ["M5", 31.4580, 118.2400],
  ["M5", 31.4580, 123.6800],
  ["M5", 31.4580, 129.1200],
  ["M5", 31.4580, 134.5600],
  ["M5", 31.4580, 140.0000],
  ["M5", 31.4580, 145.4400],
  ["M5", 31.4580, 150.8800],
  ["M5", 31.4580, 156.3200],
  ["M5", 31.4580, 161.7600],
  ["M5", 31.4580, 167.2000],
  ["M5", 31.4580, 172.6400],
  ["M5", 31.4580, 178.0800],
  ["M5", 36.8580, 4.0000],
  ["M5", 36.8580, 9.4400],
  ["M5", 36.8580, 14.8800],
  ["M5", 36.8580, 20.3200],
  ["M5", 36.8580, 25.7600],
  ["M5", 36.8580, 31.2000],
  ["M5", 36.8580, 36.6400],
  ["M5", 36.8580, 42.0800],
  ["M5", 36.8580, 47.5200],
  ["M5", 36.8580, 52.9600],
  ["M5", 36.8580, 58.4000],
  ["M5", 36.8580, 63.8400],
  ["M5", 36.8580, 69.2800],
  ["M5", 36.8580, 74.7200],
  ["M5", 36.8580, 80.1600],
  ["M5", 36.8580, 85.6000],
  ["M5", 36.8580, 91.0400],
  ["M5", 36.8580, 96.4800],
  ["M5", 36.8580, 101.9200],
  ["M5", 36.8580, 107.3600],
  ["M5", 36.8580, 112.8000],
  ["M5", 36.8580, 118.2400],
  ["M5", 36.8580, 123.6800],
  ["M5", 36.8580, 129.1200],
  ["M5", 36.8580, 134.5600],
  ["M5", 36.8580, 140.0000],
  ["M5", 36.8580, 145.4400],
  ["M5", 36.8580, 150.8800],
  ["M5", 36.8580, 156.3200],
  ["M5", 36.8580, 161.7600],
  ["M5", 36.8580, 167.2000],
  ["M5", 36.8580, 172.6400],
  ["M5", 36.8580, 178.0800],
  ["M5", 42.2580, 4.0000],
  ["M5", 42.2580, 9.4400],
  ["M5", 42.2580, 14.8800],
  ["M5", 42.2580, 20.3200],
  ["M5", 42.2580, 25.7600],
  ["M5", 42.2580, 31.2000],
  ["M5", 42.2580, 36.6400],
  ["M5", 42.2580, 42.0800],
  ["M5", 42.2580, 47.5200],
  ["M5", 42.2580, 52.9600],
  ["M5", 42.2580, 58.4000],
  ["M5", 42.2580, 63.8400],
  ["M5", 42.2580, 69.2800],
  ["M5", 42.2580, 74.7200],
  ["M5", 42.2580, 80.1600],
  ["M5", 42.2580, 85.6000],
  ["M5", 42.2580, 91.0400],
  ["M5", 42.2580, 96.4800],
  ["M5", 42.2580, 101.9200],
  ["M5", 42.2580, 107.3600],
  ["M5", 42.2580, 112.8000],
  ["M5", 42.2580, 118.2400],
  ["M5", 42.2580, 123.6800],
  ["M5", 42.2580, 129.1200],
  ["M5", 42.2580, 134.5600],
  ["M5", 42.2580, 140.0000],
  ["M5", 42.2580, 145.4400],
  ["M5", 42.2580, 150.8800],
  ["M5", 42.2580, 156.3200],
  ["M5", 42.2580, 161.7600],
  ["M5", 42.2580, 167.2000],
  ["M5", 42.2580, 172.6400],
  ["M5", 42.2580, 178.0800],
  ["M5", 47.6580, 4.0000],
  ["M5", 47.6580, 9.4400],
  ["M5", 47.6580, 14.8800],
  ["M5", 47.6580, 20.3200],
  ["M5", 47.6580, 25.7600],
  ["M5", 47.6580, 31.2000],
  ["M5", 47.6580, 36.6400],
  ["M5", 47.6580, 42.0800],
  ["M5", 47.6580, 47.5200],
  ["M5", 47.6580, 52.9600],
  ["M5", 47.6580, 58.4000],
  ["M5", 47.6580, 63.8400],
  ["M5", 47.6580, 69.2800],
  ["M5", 47.6580, 74.7200],
  ["M5", 47.6580, 80.1600],
  ["M5", 47.6580, 85.6000],
  ["M5", 47.6580, 91.0400],
  ["M5", 47.6580, 96.4800],
  ["M5", 47.6580, 101.9200],
  ["M5", 47.6580, 107.3600],
  ["M5", 47.6580, 112.8000],
  ["M5", 47.6580, 118.2400],
  ["M5", 47.6580, 123.6800],
  ["M5", 47.6580, 129.1200],
  ["M5", 47.6580, 134.5600],
  ["M5", 47.6580, 140.0000],
  ["M5", 47.6580, 145.4400],
  ["M5", 47.6580, 150.8800],
  ["M5", 47.6580, 156.3200],
  ["M5", 47.6580, 161.7600],
  ["M5", 47.6580, 167.2000],
  ["M5", 47.6580, 172.6400],
  ["M5", 47.6580, 178.0800],
  ["M5", 53.0580, 4.0000],
  ["M5", 53.0580, 9.4400],
  ["M5", 53.0580, 14.8800],
  ["M5", 53.0580, 20.3200],
  ["M5", 53.0580, 25.7600],
  ["M5", 53.0580, 31.2000],
  ["M5", 53.0580, 36.6400],
  ["M5", 53.0580, 42.0800],
  ["M5", 53.0580, 47.5200],
  ["M5", 53.0580, 52.9600],
  ["M5", 53.0580, 58.4000],
  ["M5", 53.0580, 63.8400],
  ["M5", 53.0580, 69.2800],
  ["M5", 53.0580, 74.7200],
  ["M5", 53.0580, 80.1600],
  ["M5", 53.0580, 85.6000],
  ["M5", 53.0580, 91.0400],
  ["M5", 53.0580, 96.4800],
  ["M5", 53.0580, 101.9200],
  ["M5", 53.0580, 107.3600],
  ["M5", 53.0580, 112.8000],
  ["M5", 53.0580, 118.2400],
  ["M5", 53.0580, 123.6800],
  ["M5", 53.0580, 129.1200],
  ["M5", 53.0580, 134.5600],
  ["M5", 53.0580, 140.0000],
  ["M5", 53.0580, 145.4400],
  ["M5", 53.0580, 150.8800],
  ["M5", 53.0580, 156.3200],
  ["M5", 53.0580, 161.7600],
  ["M5", 53.0580, 167.2000],
  ["M5", 53.0580, 172.6400],
  ["M5", 53.0580, 178.0800],
  ["M5", 58.4580, 4.0000],
  ["M5", 58.4580, 9.4400],
  ["M5", 58.4580, 14.8800],
  ["M5", 58.4580, 20.3200],
  ["M5", 58.4580, 25.7600],
  ["M5", 58.4580, 31.2000],
  ["M5", 58.4580, 36.6400],
  ["M5", 58.4580, 42.0800],
  ["M5", 58.4580, 47.5200],
  ["M5", 58.4580, 52.9600],
  ["M5", 58.4580, 58.4000],
  ["M5", 58.4580, 63.8400],
  ["M5", 58.4580, 69.2800],
  ["M5", 58.4580, 74.7200],
  ["M5", 58.4580, 80.1600],
  ["M5", 58.4580, 85.6000],
  ["M5", 58.4580, 91.0400],
  ["M5", 58.4580, 96.4800],
  ["M5", 58.4580, 101.9200],
  ["M5", 58.4580, 107.3600],
  ["M5", 58.4580, 112.8000],
  ["M5", 58.4580, 118.2400],
  ["M5", 58.4580, 123.6800],
  ["M5", 58.4580, 129.1200],
  ["M5", 58.4580, 134.5600],
  ["M5", 58.4580, 140.0000],
  ["M5", 58.4580, 145.4400],
  ["M5", 58.4580, 150.8800],
  ["M5", 58.4580, 156.3200],
  ["M5", 58.4580, 161.7600],
  ["M5", 58.4580, 167.2000],
  ["M5", 58.4580, 172.6400],
  ["M5", 58.4580, 178.0800],
  ["M5", 63.8580, 4.0000],
  ["M5", 63.8580, 9.4400],
  ["M5", 63.8580, 14.8800],
  ["M5", 63.8580, 20.3200],
  ["M5", 63.8580, 25.7600],
  ["M5", 63.8580, 31.2000],
  ["M5", 63.8580, 36.6400],
  ["M5", 63.8580, 42.0800],
  ["M5", 63.8580, 47.5200],
  ["M5", 63.8580, 52.9600],
  ["M5", 63.8580, 58.4000],
  ["M5", 63.8580, 63.8400],
  ["M5", 63.8580, 69.2800],
  ["M5", 63.8580, 74.7200],
  ["M5", 63.8580, 80.1600],
  ["M5", 63.8580, 85.6000],
  ["M5", 63.8580, 91.0400],
  ["M5", 63.8580, 96.4800],
  ["M5", 63.8580, 101.9200],
  ["M5", 63.8580, 107.3600],
  ["M5", 63.8580, 112.8000],
  ["M5", 63.8580, 118.2400],
  ["M5", 63.8580, 123.6800],
  ["M5", 63.8580, 129.1200],
  ["M5", 63.8580, 134.5600],
  ["M5", 63.8580, 140.0000],
  ["M5", 63.8580, 145.4400],
  ["M5", 63.8580, 150.8800],
  ["M5", 63.8580, 156.3200],
  ["M5", 63.8580, 161.7600],
  ["M5", 63.8580, 167.2000],
  ["M5", 63.8580, 172.6400],
  ["M5", 63.8580, 178.0800],
  ["M5", 69.2580, 4.0000],
  ["M5", 69.2580, 9.4400],
  ["M5", 69.2580, 14.8800],
  ["M5", 69.2580, 20.3200],
  ["M5", 69.2580, 25.7600],
  ["M5", 69.2580, 31.2000],
  ["M5", 69.2580, 36.6400],
  ["M5", 69.2580, 42.0800],
  ["M5", 69.2580, 47.5200],
  ["M5", 69.2580, 52.9600],
  ["M5", 69.2580, 58.4000],
  ["M5", 69.2580, 63.8400],
  ["M5", 69.2580, 69.2800],
  ["M5", 69.2580, 74.7200],
  ["M5", 69.2580, 80.1600],
  ["M5", 69.2580, 85.6000],
  ["M5", 69.2580, 91.0400],
  ["M5", 69.2580, 96.4800],
  ["M5", 69.2580, 101.9200],
  ["M5", 69.2580, 107.3600],
  ["M5", 69.2580, 112.8000],
  ["M5", 69.2580, 118.2400],
  ["M5", 69.2580, 123.6800],
  ["M5", 69.2580, 129.1200],
  ["M5", 69.2580, 134.5600],
  ["M5", 69.2580, 140.0000],
  ["M5", 69.2580, 145.4400],
  ["M5", 69.2580, 150.8800],
  ["M5", 69.2580, 156.3200],
  ["M5", 69.2580, 161.7600],
  ["M5", 69.2580, 167.2000],
  ["M5", 69.2580, 172.6400],
  ["M5", 69.2580, 178.0800],
  ["M5", 74.6580, 4.0000],
  ["M5", 74.6580, 9.4400],
  ["M5", 74.6580, 14.8800],
  ["M5", 74.6580, 20.3200],
  ["M5", 74.6580, 25.7600],
  ["M5", 74.6580, 31.2000],
  ["M5", 74.6580, 36.6400],
  ["M5", 74.6580, 42.0800],
  ["M5", 74.6580, 47.5200],
  ["M5", 74.6580, 52.9600],
  ["M5", 74.6580, 58.4000],
  ["M5", 74.6580, 63.8400],
  ["M5", 74.6580, 69.2800],
  ["M5", 74.6580, 74.7200],
  ["M5", 74.6580, 80.1600],
  ["M5", 74.6580, 85.6000],
  ["M5", 74.6580, 91.0400],
  ["M5", 74.6580, 96.4800],
  ["M5", 74.6580, 101.9200],
  ["M5", 74.6580, 107.3600],
  ["M5", 74.6580, 112.8000],
  ["M5", 74.6580, 118.2400],
  ["M5", 74.6580, 123.6800],
  ["M5", 74.6580, 129.1200],
  ["M5", 74.6580, 134.5600],
  ["M5", 74.6580, 140.0000],
  ["M5", 74.6580, 145.4400],
  ["M5", 74.6580, 150.8800],
  ["M5", 74.6580, 156.3200],
  ["M5", 74.6580, 161.7600],
  ["M5", 74.6580, 167.2000],
  ["M5", 74.6580, 172.6400],
  ["M5", 74.6580, 178.0800],
  ["M5", 80.0580, 4.0000],
  ["M5", 80.0580, 9.4400],
  ["M5", 80.0580, 14.8800],
  ["M5", 80.0580, 20.3200],
  ["M5", 80.0580, 25.7600],
  ["M5", 80.0580, 31.2000],
  ["M5", 80.0580, 36.6400],
  ["M5", 80.0580, 42.0800],
  ["M5", 80.0580, 47.5200],
  ["M5", 80.0580, 52.9600],
  ["M5", 80.0580, 58.4000],
  ["M5", 80.0580, 63.8400],
  ["M5", 80.0580, 69.2800],
  ["M5", 80.0580, 74.7200],
  ["M5", 80.0580, 80.1600],
  ["M5", 80.0580, 85.6000],
  ["M5", 80.0580, 91.0400],
  ["M5", 80.0580, 96.4800],
  ["M5", 80.0580, 101.9200],
  ["M5", 80.0580, 107.3600],
  ["M5", 80.0580, 112.8000],
  ["M5", 80.0580, 118.2400],
  ["M5", 80.0580, 123.6800],
  ["M5", 80.0580, 129.1200],
  ["M5", 80.0580, 134.5600],
  ["M5", 80.0580, 140.0000],
  ["M5", 80.0580, 145.4400],
  ["M5", 80.0580, 150.8800],
  ["M5", 80.0580, 156.3200],
  ["M5", 80.0580, 161.7600],
  ["M5", 80.0580, 167.2000],
  ["M5", 80.0580, 172.6400],
  ["M5", 80.0580, 178.0800],
  ["M5", 85.4580, 4.0000],
  ["M5", 85.4580, 9.4400],
  ["M5", 85.4580, 14.8800],
  ["M5", 85.4580, 20.3200],
  ["M5", 85.4580, 25.7600],
  ["M5", 85.4580, 31.2000],
  ["M5", 85.4580, 36.6400],
  ["M5", 85.4580, 42.0800],
  ["M5", 85.4580, 47.5200],
  ["M5", 85.4580, 52.9600],
  ["M5", 85.4580, 58.4000],
  ["M5", 85.4580, 63.8400],
  ["M5", 85.4580, 69.2800],
  ["M5", 85.4580, 74.7200],
  ["M5", 85.4580, 80.1600],
  ["M5", 85.4580, 85.6000],
  ["M5", 85.4580, 91.0400],
  ["M5", 85.4580, 96.4800],
  ["M5", 85.4580, 101.9200],
  ["M5", 85.4580, 107.3600],
  ["M5", 85.4580, 112.8000],
  ["M5", 85.4580, 118.2400],
  ["M5", 85.4580, 123.6800],
  ["M5", 85.4580, 129.1200],
  ["M5", 85.4580, 134.5600],
  ["M5", 85.4580, 140.0000],
  ["M5", 85.4580, 145.4400],
  ["M5", 85.4580, 150.8800],
  ["M5", 85.4580, 156.3200],
  ["M5", 85.4580, 161.7600],
  ["M5", 85.4580, 167.2000],
  ["M5", 85.4580, 172.6400],
  ["M5", 85.4580, 178.0800],
  ["M5", 90.8580, 4.0000],
  ["M5", 90.8580, 9.4400],
  ["M5", 90.8580, 14.8800],
  ["M5", 90.8580, 20.3200],
  ["M5", 90.8580, 25.7600],
  ["M5", 90.8580, 31.2000],
  ["M5", 90.8580, 36.6400],
  ["M5", 90.8580, 42.0800],
  ["M5", 90.8580, 47.5200],
  ["M5", 90.8580, 52.9600],
  ["M5", 90.8580, 58.4000],
  ["M5", 90.8580, 63.8400],
  ["M5", 90.8580, 69.2800],
  ["M5", 90.8580, 74.7200],
  ["M5", 90.8580, 80.1600],
  ["M5", 90.8580, 85.6000],
  ["M5", 90.8580, 91.0400],
  ["M5", 90.8580, 96.4800],
  ["M5", 90.8580, 101.9200],
  ["M5", 90.8580, 107.3600],
  ["M5", 90.8580, 112.8000],
  ["M5", 90.8580, 118.2400],
  ["M5", 90.8580, 123.6800],
  ["M5", 90.8580, 129.1200],
  ["M5", 90.8580, 134.5600],
  ["M5", 90.8580, 140.0000],
  ["M5", 90.8580, 145.4400],
  ["M5", 90.8580, 150.8800],
  ["M5", 90.8580, 156.3200],
  ["M5", 90.8580, 161.7600],
  ["M5", 90.8580, 167.2000],
  ["M5", 90.8580, 172.6400],
  ["M5", 90.8580, 178.0800],
]
sources.VSS = [
  ["M5", 4.2660, 3.3280],
  ["M5", 4.2660, 8.7680],
  ["M5", 4.2660, 14.2080],
  ["M5", 4.2660, 19.6480],
  ["M5", 4.2660, 25.0880],
  ["M5", 4.2660, 30.5280],
  ["M5", 4.2660, 35.9680],
  ["M5", 4.2660, 41.4080],
  ["M5", 4.2660, 46.8480],
  ["M5", 4.2660, 52.2880],
  ["M5", 4.2660, 57.7280],
  ["M5", 4.2660, 63.1680],
  ["M5", 4.2660, 68.6080],
  ["M5", 4.2660, 74.0480],
  ["M5", 4.2660, 79.4880],
  ["M5", 4.2660, 84.9280],
  ["M5", 4.2660, 90.3680],
  ["M5", 4.2660, 95.8080],
  ["M5", 4.2660, 101.2480],
  ["M5", 4.2660, 106.6880],
  ["M5", 4.2660, 112.1280],
  ["M5", 4.2660, 117.5680],
  ["M5", 4.2660, 123.0080],
  ["M5", 4.2660, 128.4480],
  ["M5", 4.2660, 133.8880],
  ["M5", 4.2660, 139.3280],
  ["M5", 4.2660, 144.7680],
  ["M5", 4.2660, 150.2080],
  ["M5", 4.2660, 155.6480],
  ["M5", 4.2660, 161.0880],
  ["M5", 4.2660, 166.5280],
  ["M5", 4.2660, 171.9680],
  ["M5", 4.2660, 177.4080],
  ["M5", 9.6660, 3.3280],
  ["M5", 9.6660, 8.7680],
  ["M5", 9.6660, 14.2080],
  ["M5", 9.6660, 19.6480],
  ["M5", 9.6660, 25.0880],
  ["M5", 9.6660, 30.5280],
  ["M5", 9.6660, 35.9680],
  ["M5", 9.6660, 41.4080],
  ["M5", 9.6660, 46.8480],
  ["M5", 9.6660, 52.2880],
  ["M5", 9.6660, 57.7280],
  ["M5", 9.6660, 63.1680],
  ["M5", 9.6660, 68.6080],
  ["M5", 9.6660, 74.0480],
  ["M5", 9.6660, 79.4880],
  ["M5", 9.6660, 84.9280],
  ["M5", 9.6660, 90.3680],
  ["M5", 9.6660, 95.8080],
  ["M5", 9.6660, 101.2480],
  ["M5", 9.6660, 106.6880],
  ["M5", 9.6660, 112.1280],
  ["M5", 9.6660, 117.5680],
  ["M5", 9.6660, 123.0080],
  ["M5", 9.6660, 128.4480],
  ["M5", 9.6660, 133.8880],
  ["M5", 9.6660, 139.3280],
  ["M5", 9.6660, 144.7680],
  ["M5", 9.6660, 150.2080],
  ["M5", 9.6660, 155.6480],
  ["M5", 9.6660, 161.0880],
  ["M5", 9.6660, 166.5280],
  ["M5", 9.6660, 171.9680],
  ["M5", 9.6660, 177.4080],
  ["M5", 15.0660, 3.3280],
  ["M5", 15.0660, 8.7680],
  ["M5", 15.0660, 14.2080],
  ["M5", 15.0660, 19.6480],
  ["M5", 15.0660, 25.0880],
  ["M5", 15.0660, 30.5280],
  ["M5", 15.0660, 35.9680],
  ["M5", 15.0660, 41.4080],
  ["M5", 15.0660, 46.8480],
  ["M5", 15.0660, 52.2880],
  ["M5", 15.0660, 57.7280],
  ["M5", 15.0660, 63.1680],
  ["M5", 15.0660, 68.6080],
  ["M5", 15.0660, 74.0480],
  ["M5", 15.0660, 79.4880],
  ["M5", 15.0660, 84.9280],
  ["M5", 15.0660, 90.3680],
  ["M5", 15.0660, 95.8080],
  ["M5", 15.0660, 101.2480],
  ["M5", 15.0660, 106.6880],
  ["M5", 15.0660, 112.1280],
  ["M5", 15.0660, 117.5680],
  ["M5", 15.0660, 123.0080],
  ["M5", 15.0660, 128.4480],
  ["M5", 15.0660, 133.8880],
  ["M5", 15.0660, 139.3280],
  ["M5", 15.0660, 144.7680],
  ["M5", 15.0660, 150.2080],
  ["M5", 15.0660, 155.6480],
  ["M5", 15.0660, 161.0880],
  ["M5", 15.0660, 166.5280],
  ["M5", 15.0660, 171.9680],
  ["M5", 15.0660, 177.4080],
  ["M5", 20.4660, 3.3280],
  ["M5", 20.4660, 8.7680],
  ["M5", 20.4660, 14.2080],
  ["M5", 20.4660, 19.6480],
  ["M5", 20.4660, 25.0880],
  ["M5", 20.4660, 30.5280],
  ["M5", 20.4660, 35.9680],
  ["M5", 20.4660, 41.4080],
  ["M5", 20.4660, 46.8480],
  ["M5", 20.4660, 52.2880],
  ["M5", 20.4660, 57.7280],
  ["M5", 20.4660, 63.1680],
  ["M5", 20.4660, 68.6080],
  ["M5", 20.4660, 74.0480],
  ["M5", 20.4660, 79.4880],
  ["M5", 20.4660, 84.9280],
  ["M5", 20.4660, 90.3680],
  ["M5", 20.4660, 95.8080],
  ["M5", 20.4660, 101.2480],
  ["M5", 20.4660, 106.6880],
  ["M5", 20.4660, 112.1280],
  ["M5", 20.4660, 117.5680],
  ["M5", 20.4660, 123.0080],
  ["M5", 20.4660, 128.4480],
  ["M5", 20.4660, 133.8880],
  ["M5", 20.4660, 139.3280],
  ["M5", 20.4660, 144.7680],
  ["M5", 20.4660, 150.2080],
  ["M5", 20.4660, 155.6480],
  ["M5", 20.4660, 161.0880],
  ["M5", 20.4660, 166.5280],
  ["M5", 20.4660, 171.9680],
  ["M5", 20.4660, 177.4080],
  ["M5", 25.8660, 3.3280],
  ["M5", 25.8660, 8.7680],
  ["M5", 25.8660, 14.2080],
  ["M5", 25.8660, 19.6480],
  ["M5", 25.8660, 25.0880],
  ["M5", 25.8660, 30.5280],
  ["M5", 25.8660, 35.9680],
  ["M5", 25.8660, 41.4080],
  ["M5", 25.8660, 46.8480],
  ["M5", 25.8660, 52.2880],
  ["M5", 25.8660, 57.7280],
  ["M5", 25.8660, 63.1680],
  ["M5", 25.8660, 68.6080],
  ["M5", 25.8660, 74.0480],
  ["M5", 25.8660, 79.4880],
  ["M5", 25.8660, 84.9280],
  ["M5", 25.8660, 90.3680],
  ["M5", 25.8660, 95.8080],
  ["M5", 25.8660, 101.2480],
  ["M5", 25.8660, 106.6880],
  ["M5", 25.8660, 112.1280],
  ["M5", 25.8660, 117.5680],
  ["M5", 25.8660, 123.0080],
  ["M5", 25.8660, 128.4480],
  ["M5", 25.8660, 133.8880],
  ["M5", 25.8660, 139.3280],
  ["M5", 25.8660, 144.7680],
  ["M5", 25.8660, 150.2080],
  ["M5", 25.8660, 155.6480],
  ["M5", 25.8660, 161.0880],
  ["M5", 25.8660, 166.5280],
  ["M5", 25.8660, 171.9680],
  ["M5", 25.8660, 177.4080],
  ["M5", 31.2660, 3.3280],
  ["M5", 31.2660, 8.7680],
  ["M5", 31.2660, 14.2080],
  ["M5", 31.2660, 19.6480],
  ["M5", 31.2660, 25.0880],
  ["M5", 31.2660, 30.5280],
  ["M5", 31.2660, 35.9680],
  ["M5", 31.2660, 41.4080],
  ["M5", 31.2660, 46.8480],
  ["M5", 31.2660, 52.2880],
  ["M5", 31.2660, 57.7280],
  ["M5", 31.2660, 63.1680],
  ["M5", 31.2660, 68.6080],
  ["M5", 31.2660, 74.0480],
  ["M5", 31.2660, 79.4880],
  ["M5", 31.2660, 84.9280],
  ["M5", 31.2660, 90.3680],
  ["M5", 31.2660, 95.8080],
  ["M5", 31.2660, 101.2480],
  ["M5", 31.2660, 106.6880],
  ["M5", 31.2660, 112.1280],
  ["M5", 31.2660, 117.5680],
  ["M5", 31.2660, 123.0080],
  ["M5", 31.2660, 128.4480],
  ["M5", 31.2660, 133.8880],
  ["M5", 31.2660, 139.3280],
  ["M5", 31.2660, 144.7680],
  ["M5", 31.2660, 150.2080],
  ["M5", 31.2660, 155.6480],
  ["M5", 31.2660, 161.0880],
  ["M5", 31.2660, 166.5280],
  ["M5", 31.2660, 171.9680],
  ["M5", 31.2660, 177.4080],
  ["M5", 36.6660, 3.3280],
  ["M5", 36.6660, 8.7680],
  ["M5", 36.6660, 14.2080],
  ["M5", 36.6660, 19.6480],
  ["M5", 36.6660, 25.0880],
  ["M5", 36.6660, 30.5280],
  ["M5", 36.6660, 35.9680],
  ["M5", 36.6660, 41.4080],
  ["M5", 36.6660, 46.8480],
  ["M5", 36.6660, 52.2880],
  ["M5", 36.6660, 57.7280],
  ["M5", 36.6660, 63.1680],
  ["M5", 36.6660, 68.6080],
  ["M5", 36.6660, 74.0480],
  ["M5", 36.6660, 79.4880],
  ["M5", 36.6660, 84.9280],
  ["M5", 36.6660, 90.3680],
  ["M5", 36.6660, 95.8080],
  ["M5", 36.6660, 101.2480],
  ["M5", 36.6660, 106.6880],
  ["M5", 36.6660, 112.1280],
  ["M5", 36.6660, 117.5680],
  ["M5", 36.6660, 123.0080],
  ["M5", 36.6660, 128.4480],
  ["M5", 36.6660, 133.8880],
  ["M5", 36.6660, 139.3280],
  ["M5", 36.6660, 144.7680],
  ["M5", 36.6660, 150.2080],
  ["M5", 36.6660, 155.6480],
  ["M5", 36.6660, 161.0880],
  ["M5", 36.6660, 166.5280],
  ["M5", 36.6660, 171.9680],
  ["M5", 36.6660, 177.4080],
  ["M5", 42.0660, 3.3280],
  ["M5", 42.0660, 8.7680],
  ["M5", 42.0660, 14.2080],
  ["M5", 42.0660, 19.6480],
  ["M5", 42.0660, 25.0880],
  ["M5", 42.0660, 30.5280],
  ["M5", 42.0660, 35.9680],
  ["M5", 42.0660, 41.4080],
  ["M5", 42.0660, 46.8480],
  ["M5", 42.0660, 52.2880],
  ["M5", 42.0660, 57.7280],
  ["M5", 42.0660, 63.1680],
  ["M5", 42.0660, 68.6080],
  ["M5", 42.0660, 74.0480],
  ["M5", 42.0660, 79.4880],
  ["M5", 42.0660, 84.9280],
  ["M5", 42.0660, 90.3680],
  ["M5", 42.0660, 95.8080],
  ["M5", 42.0660, 101.2480],
  ["M5", 42.0660, 106.6880],
  ["M5", 42.0660, 112.1280],
  ["M5", 42.0660, 117.5680],
  ["M5", 42.0660, 123.0080],
  ["M5", 42.0660, 128.4480],
  ["M5", 42.0660, 133.8880],
  ["M5", 42.0660, 139.3280],
  ["M5", 42.0660, 144.7680],
  ["M5", 42.0660, 150.2080],
  ["M5", 42.0660, 155.6480],
  ["M5", 42.0660, 161.0880],
  ["M5", 42.0660, 166.5280],
  ["M5", 42.0660, 171.9680],
  ["M5", 42.0660, 177.4080],
  ["M5", 47.4660, 3.3280],
  ["M5", 47.4660, 8.7680],
  ["M5", 47.4660, 14.2080],
  ["M5", 47.4660, 19.6480],
  ["M5", 47.4660, 25.0880],
  ["M5", 47.4660, 30.5280],
  ["M5", 47.4660, 35.9680],
  ["M5", 47.4660, 41.4080],
  ["M5", 47.4660, 46.8480],
  ["M5", 47.4660, 52.2880],
  ["M5", 47.4660, 57.7280],
  ["M5", 47.4660, 63.1680],
  ["M5", 47.4660, 68.6080],
  ["M5", 47.4660, 74.0480],
  ["M5", 47.4660, 79.4880],
  ["M5", 47.4660, 84.9280],
  ["M5", 47.4660, 90.3680],
  ["M5", 47.4660, 95.8080],
  ["M5", 47.4660, 101.2480],
  ["M5", 47.4660, 106.6880],
  ["M5", 47.4660, 112.1280],
  ["M5", 47.4660, 117.5680],
  ["M5", 47.4660, 123.0080],
  ["M5", 47.4660, 128.4480],
  ["M5", 47.4660, 133.8880],
  ["M5", 47.4660, 139.3280],
  ["M5", 47.4660, 144.7680],
  ["M5", 47.4660, 150.2080],
  ["M5", 47.4660, 155.6480],
  ["M5", 47.4660, 161.0880],
  ["M5", 47.4660, 166.5280],
  ["M5", 47.4660, 171.9680],
  ["M5", 47.4660, 177.4080],
  ["M5", 52.8660, 3.3280],
  ["M5", 52.8660, 8.7680],
  ["M5", 52.8660, 14.2080],
  ["M5", 52.8660, 19.6480],
  ["M5", 52.8660, 25.0880],
  ["M5", 52.8660, 30.5280],
  ["M5", 52.8660, 35.9680],
  ["M5", 52.8660, 41.4080],
  ["M5", 52.8660, 46.8480],
  ["M5", 52.8660, 52.2880],
  ["M5", 52.8660, 57.7280],
  ["M5", 52.8660, 63.1680],
  ["M5", 52.8660, 68.6080],
  ["M5", 52.8660, 74.0480],
  ["M5", 52.8660, 79.4880],
  ["M5", 52.8660, 84.9280],
  ["M5", 52.8660, 90.3680],
  ["M5", 52.8660, 95.8080],
  ["M5", 52.8660, 101.2480],
  ["M5", 52.8660, 106.6880],
  ["M5", 52.8660, 112.1280],
  ["M5", 52.8660, 117.5680],
  ["M5", 52.8660, 123.0080],
  ["M5", 52.8660, 128.4480],
  ["M5", 52.8660, 133.8880],
  ["M5", 52.8660, 139.3280],
  ["M5", 52.8660, 144.7680],
  ["M5", 52.8660, 150.2080],
  ["M5", 52.8660, 155.6480],
  ["M5", 52.8660, 161.0880],
  ["M5", 52.8660, 166.5280],
  ["M5", 52.8660, 171.9680],
  ["M5", 52.8660, 177.4080],
  ["M5", 58.2660, 3.3280],
  ["M5", 58.2660, 8.7680],
  ["M5", 58.2660, 14.2080],
  ["M5", 58.2660, 19.6480],
  ["M5", 58.2660, 25.0880],
  ["M5", 58.2660, 30.5280],
  ["M5", 58.2660, 35.9680],
  ["M5", 58.2660, 41.4080],
  ["M5", 58.2660, 46.8480],
  ["M5", 58.2660, 52.2880],
  ["M5", 58.2660, 57.7280],
  ["M5", 58.2660, 63.1680],
  ["M5", 58.2660, 68.6080],
  ["M5", 58.2660, 74.0480],
  ["M5", 58.2660, 79.4880],
  ["M5", 58.2660, 84.9280],
  ["M5", 58.2660, 90.3680],
  ["M5", 58.2660, 95.8080],
  ["M5", 58.2660, 101.2480],
  ["M5", 58.2660, 106.6880],
  ["M5", 58.2660, 112.1280],
  ["M5", 58.2660, 117.5680],
  ["M5", 58.2660, 123.0080],
  ["M5", 58.2660, 128.4480],
  ["M5", 58.2660, 133.8880],
  ["M5", 58.2660, 139.3280],
  ["M5", 58.2660, 144.7680],
  ["M5", 58.2660, 150.2080],
  ["M5", 58.2660, 155.6480],
  ["M5", 58.2660, 161.0880],
  ["M5", 58.2660, 166.5280],
  ["M5", 58.2660, 171.9680],
  ["M5", 58.2660, 177.4080],
  ["M5", 63.6660, 3.3280],
  ["M5", 63.6660, 8.7680],
  ["M5", 63.6660, 14.2080],
  ["M5", 63.6660, 19.6480],
  ["M5", 63.6660, 25.0880],
  ["M5", 63.6660, 30.5280],
  ["M5", 63.6660, 35.9680],
  ["M5", 63.6660, 41.4080],
  ["M5", 63.6660, 46.8480],
  ["M5", 63.6660, 52.2880],
  ["M5", 63.6660, 57.7280],
  ["M5", 63.6660, 63.1680],
  ["M5", 63.6660, 68.6080],
  ["M5", 63.6660, 74.0480],
  ["M5", 63.6660, 79.4880],
  ["M5", 63.6660, 84.9280],
  ["M5", 63.6660, 90.3680],
  ["M5", 63.6660, 95.8080],
  ["M5", 63.6660, 101.2480],
  ["M5", 63.6660, 106.6880],
  ["M5", 63.6660, 112.1280],
  ["M5", 63.6660, 117.5680],
  ["M5", 63.6660, 123.0080],
  ["M5", 63.6660, 128.4480],
  ["M5", 63.6660, 133.8880],
  ["M5", 63.6660, 139.3280],
  ["M5", 63.6660, 144.7680],
  ["M5", 63.6660, 150.2080],
  ["M5", 63.6660, 155.6480],
  ["M5", 63.6660, 161.0880],
  ["M5", 63.6660, 166.5280],
  ["M5", 63.6660, 171.9680],
  ["M5", 63.6660, 177.4080],
  ["M5", 69.0660, 3.3280],
  ["M5", 69.0660, 8.7680],
  ["M5", 69.0660, 14.2080],
  ["M5", 69.0660, 19.6480],
  ["M5", 69.0660, 25.0880],
  ["M5", 69.0660, 30.5280],
  ["M5", 69.0660, 35.9680],
  ["M5", 69.0660, 41.4080],
  ["M5", 69.0660, 46.8480],
  ["M5", 69.0660, 52.2880],
  ["M5", 69.0660, 57.7280],
  ["M5", 69.0660, 63.1680],
  ["M5", 69.0660, 68.6080],
  ["M5", 69.0660, 74.0480],
  ["M5", 69.0660, 79.4880],
  ["M5", 69.0660, 84.9280],
  ["M5", 69.0660, 90.3680],
  ["M5", 69.0660, 95.8080],
  ["M5", 69.0660, 101.2480],
  ["M5", 69.0660, 106.6880],
  ["M5", 69.0660, 112.1280],
  ["M5", 69.0660, 117.5680],
  ["M5", 69.0660, 123.0080],
  ["M5", 69.0660, 128.4480],
  ["M5", 69.0660, 133.8880],
  ["M5", 69.0660, 139.3280],
  ["M5", 69.0660, 144.7680],
  ["M5", 69.0660, 150.2080],
  ["M5", 69.0660, 155.6480],
  ["M5", 69.0660, 161.0880],
  ["M5", 69.0660, 166.5280],
  ["M5", 69.0660, 171.9680],
  ["M5", 69.0660, 177.4080],
  ["M5", 74.4660, 3.3280],
  ["M5", 74.4660, 8.7680],
  ["M5", 74.4660, 14.2080],
  ["M5", 74.4660, 19.6480],
  ["M5", 74.4660, 25.0880],
  ["M5", 74.4660, 30.5280],
  ["M5", 74.4660, 35.9680],
  ["M5", 74.4660, 41.4080],
  ["M5", 74.4660, 46.8480],
  ["M5", 74.4660, 52.2880],
  ["M5", 74.4660, 57.7280],
  ["M5", 74.4660, 63.1680],
  ["M5", 74.4660, 68.6080],
  ["M5", 74.4660, 74.0480],
  ["M5", 74.4660, 79.4880],
  ["M5", 74.4660, 84.9280],
  ["M5", 74.4660, 90.3680],
  ["M5", 74.4660, 95.8080],
  ["M5", 74.4660, 101.2480],
  ["M5", 74.4660, 106.6880],
  ["M5", 74.4660, 112.1280],
  ["M5", 74.4660, 117.5680],
  ["M5", 74.4660, 123.0080],
  ["M5", 74.4660, 128.4480],
  ["M5", 74.4660, 133.8880],
  ["M5", 74.4660, 139.3280],
  ["M5", 74.4660, 144.7680],
  ["M5", 74.4660, 150.2080],
  ["M5", 74.4660, 155.6480],
  ["M5", 74.4660, 161.0880],
  ["M5", 74.4660, 166.5280],
  ["M5", 74.4660, 171.9680],
  ["M5", 74.4660, 177.4080],
  ["M5", 79.8660, 3.3280],
  ["M5", 79.8660, 8.7680],
  ["M5", 79.8660, 14.2080],
  ["M5", 79.8660, 19.6480],
  ["M5", 79.8660, 25.0880],
  ["M5", 79.8660, 30.5280],
  ["M5", 79.8660, 35.9680],
  ["M5", 79.8660, 41.4080],
  ["M5", 79.8660, 46.8480],
  ["M5", 79.8660, 52.2880],
  ["M5", 79.8660, 57.7280],
  ["M5", 79.8660, 63.1680],
  ["M5", 79.8660, 68.6080],
  ["M5", 79.8660, 74.0480],
  ["M5", 79.8660, 79.4880],
  ["M5", 79.8660, 84.9280],
  ["M5", 79.8660, 90.3680],
  ["M5", 79.8660, 95.8080],
  ["M5", 79.8660, 101.2480],
  ["M5", 79.8660, 106.6880],
  ["M5", 79.8660, 112.1280],
  ["M5", 79.8660, 117.5680],
  ["M5", 79.8660, 123.0080],
  ["M5", 79.8660, 128.4480],
  ["M5", 79.8660, 133.8880],
  ["M5", 79.8660, 139.3280],
  ["M5", 79.8660, 144.7680],
  ["M5", 79.8660, 150.2080],
  ["M5", 79.8660, 155.6480],
  ["M5", 79.8660, 161.0880],
  ["M5", 79.8660, 166.5280],
  ["M5", 79.8660, 171.9680],
  ["M5", 79.8660, 177.4080],
  ["M5", 85.2660, 3.3280],
  ["M5", 85.2660, 8.7680],
  ["M5", 85.2660, 14.2080],
  ["M5", 85.2660, 19.6480],
  ["M5", 85.2660, 25.0880],
  ["M5", 85.2660, 30.5280],
  ["M5", 85.2660, 35.9680],
  ["M5", 85.2660, 41.4080],
  ["M5", 85.2660, 46.8480],
  ["M5", 85.2660, 52.2880],
  ["M5", 85.2660, 57.7280],
  ["M5", 85.2660, 63.1680],
  ["M5", 85.2660, 68.6080],
  ["M5", 85.2660, 74.0480],
  ["M5", 85.2660, 79.4880],
  ["M5", 85.2660, 84.9280],
  ["M5", 85.2660, 90.3680],
  ["M5", 85.2660, 95.8080],
  ["M5", 85.2660, 101.2480],
  ["M5", 85.2660, 106.6880],
  ["M5", 85.2660, 112.1280],
  ["M5", 85.2660, 117.5680],
  ["M5", 85.2660, 123.0080],
  ["M5", 85.2660, 128.4480],
  ["M5", 85.2660, 133.8880],
  ["M5", 85.2660, 139.3280],
  ["M5", 85.2660, 144.7680],
  ["M5", 85.2660, 150.2080],
  ["M5", 85.2660, 155.6480],
  ["M5", 85.2660, 161.0880],
  ["M5", 85.2660, 166.5280],
  ["M5", 85.2660, 171.9680],
  ["M5", 85.2660, 177.4080],
  ["M5", 90.6660, 3.3280],
  ["M5", 90.6660, 8.7680],
  ["M5", 90.6660, 14.2080],
  ["M5", 90.6660, 19.6480],
  ["M5", 90.6660, 25.0880],
  ["M5", 90.6660, 30.5280],
  ["M5", 90.6660, 35.9680],
  ["M5", 90.6660, 41.4080],
  ["M5", 90.6660, 46.8480],
  ["M5", 90.6660, 52.2880],
  ["M5", 90.6660, 57.7280],
  ["M5", 90.6660, 63.1680],
  ["M5", 90.6660, 68.6080],
  ["M5", 90.6660, 74.0480],
  ["M5", 90.6660, 79.4880],
  ["M5", 90.6660, 84.9280],
  ["M5", 90.6660, 90.3680],
  ["M5", 90.6660, 95.8080],
  ["M5", 90.6660, 101.2480],
  ["M5", 90.6660, 106.6880],
  ["M5", 90.6660, 112.1280],
  ["M5", 90.6660, 117.5680],
  ["M5", 90.6660, 123.0080],
  ["M5", 90.6660, 128.4480],
  ["M5", 90.6660, 133.8880],
  ["M5", 90.6660, 139.3280],
  ["M5", 90.6660, 144.7680],
  ["M5", 90.6660, 150.2080],
  ["M5", 90.6660, 155.6480],
  ["M5", 90.6660, 161.0880],
  ["M5", 90.6660, 166.5280],
  ["M5", 90.6660, 171.9680],
  ["M5", 90.6660, 177.4080],
]
