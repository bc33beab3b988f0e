# Bump feed points of globeflower_hbs, written by flow/top/pdn_top.tcl
[power]
sources.VDD = [
  ["M9", 10.276, 15.556],
  ["M9", 10.276, 20.836],
  ["M9", 10.276, 26.116],
  ["M9", 15.556, 15.556],
  ["M9", 15.556, 20.836],
  ["M9", 15.556, 26.116],
  ["M9", 20.836, 15.556],
  ["M9", 20.836, 20.836],
  ["M9", 20.836, 26.116],
  ["M9", 10.276, 63.076],
  ["M9", 10.276, 68.356],
  ["M9", 10.276, 73.636],
  ["M9", 15.556, 63.076],
  ["M9", 15.556, 68.356],
  ["M9", 15.556, 73.636],
  ["M9", 20.836, 63.076],
  ["M9", 20.836, 68.356],
  ["M9", 20.836, 73.636],
  ["M9", 10.276, 115.876],
  ["M9", 10.276, 121.156],
  ["M9", 10.276, 126.436],
  ["M9", 15.556, 115.876],
  ["M9", 15.556, 121.156],
  ["M9", 15.556, 126.436],
  ["M9", 20.836, 115.876],
  ["M9", 20.836, 121.156],
  ["M9", 20.836, 126.436],
  ["M9", 10.276, 163.396],
  ["M9", 10.276, 168.676],
  ["M9", 10.276, 173.956],
  ["M9", 15.556, 163.396],
  ["M9", 15.556, 168.676],
  ["M9", 15.556, 173.956],
  ["M9", 20.836, 163.396],
  ["M9", 20.836, 168.676],
  ["M9", 20.836, 173.956],
  ["M9", 10.276, 210.916],
  ["M9", 10.276, 216.196],
  ["M9", 10.276, 221.476],
  ["M9", 10.276, 226.756],
  ["M9", 15.556, 210.916],
  ["M9", 15.556, 216.196],
  ["M9", 15.556, 221.476],
  ["M9", 15.556, 226.756],
  ["M9", 20.836, 210.916],
  ["M9", 20.836, 216.196],
  ["M9", 20.836, 221.476],
  ["M9", 20.836, 226.756],
  ["M9", 10.276, 263.716],
  ["M9", 10.276, 268.996],
  ["M9", 10.276, 274.276],
  ["M9", 15.556, 263.716],
  ["M9", 15.556, 268.996],
  ["M9", 15.556, 274.276],
  ["M9", 20.836, 263.716],
  ["M9", 20.836, 268.996],
  ["M9", 20.836, 274.276],
  ["M9", 10.276, 311.236],
  ["M9", 10.276, 316.516],
  ["M9", 10.276, 321.796],
  ["M9", 15.556, 311.236],
  ["M9", 15.556, 316.516],
  ["M9", 15.556, 321.796],
  ["M9", 20.836, 311.236],
  ["M9", 20.836, 316.516],
  ["M9", 20.836, 321.796],
  ["M9", 10.276, 364.036],
  ["M9", 10.276, 369.316],
  ["M9", 10.276, 374.596],
  ["M9", 15.556, 364.036],
  ["M9", 15.556, 369.316],
  ["M9", 15.556, 374.596],
  ["M9", 20.836, 364.036],
  ["M9", 20.836, 369.316],
  ["M9", 20.836, 374.596],
  ["M9", 10.276, 411.556],
  ["M9", 10.276, 416.836],
  ["M9", 10.276, 422.116],
  ["M9", 15.556, 411.556],
  ["M9", 15.556, 416.836],
  ["M9", 15.556, 422.116],
  ["M9", 20.836, 411.556],
  ["M9", 20.836, 416.836],
  ["M9", 20.836, 422.116],
  ["M9", 57.796, 15.556],
  ["M9", 57.796, 20.836],
  ["M9", 57.796, 26.116],
  ["M9", 63.076, 15.556],
  ["M9", 63.076, 20.836],
  ["M9", 63.076, 26.116],
  ["M9", 68.356, 15.556],
  ["M9", 68.356, 20.836],
  ["M9", 68.356, 26.116],
  ["M9", 57.796, 63.076],
  ["M9", 57.796, 68.356],
  ["M9", 57.796, 73.636],
  ["M9", 63.076, 63.076],
  ["M9", 63.076, 68.356],
  ["M9", 63.076, 73.636],
  ["M9", 68.356, 63.076],
  ["M9", 68.356, 68.356],
  ["M9", 68.356, 73.636],
  ["M9", 57.796, 115.876],
  ["M9", 57.796, 121.156],
  ["M9", 57.796, 126.436],
  ["M9", 63.076, 115.876],
  ["M9", 63.076, 121.156],
  ["M9", 63.076, 126.436],
  ["M9", 68.356, 115.876],
  ["M9", 68.356, 121.156],
  ["M9", 68.356, 126.436],
  ["M9", 57.796, 163.396],
  ["M9", 57.796, 168.676],
  ["M9", 57.796, 173.956],
  ["M9", 63.076, 163.396],
  ["M9", 63.076, 168.676],
  ["M9", 63.076, 173.956],
  ["M9", 68.356, 163.396],
  ["M9", 68.356, 168.676],
  ["M9", 68.356, 173.956],
  ["M9", 57.796, 210.916],
  ["M9", 57.796, 216.196],
  ["M9", 57.796, 221.476],
  ["M9", 57.796, 226.756],
  ["M9", 63.076, 210.916],
  ["M9", 63.076, 216.196],
  ["M9", 63.076, 221.476],
  ["M9", 63.076, 226.756],
  ["M9", 68.356, 210.916],
  ["M9", 68.356, 216.196],
  ["M9", 68.356, 221.476],
  ["M9", 68.356, 226.756],
  ["M9", 57.796, 263.716],
  ["M9", 57.796, 268.996],
  ["M9", 57.796, 274.276],
  ["M9", 63.076, 263.716],
  ["M9", 63.076, 268.996],
  ["M9", 63.076, 274.276],
  ["M9", 68.356, 263.716],
  ["M9", 68.356, 268.996],
  ["M9", 68.356, 274.276],
  ["M9", 57.796, 311.236],
  ["M9", 57.796, 316.516],
  ["M9", 57.796, 321.796],
  ["M9", 63.076, 311.236],
  ["M9", 63.076, 316.516],
  ["M9", 63.076, 321.796],
  ["M9", 68.356, 311.236],
  ["M9", 68.356, 316.516],
  ["M9", 68.356, 321.796],
  ["M9", 57.796, 364.036],
  ["M9", 57.796, 369.316],
  ["M9", 57.796, 374.596],
  ["M9", 63.076, 364.036],
  ["M9", 63.076, 369.316],
  ["M9", 63.076, 374.596],
  ["M9", 68.356, 364.036],
  ["M9", 68.356, 369.316],
  ["M9", 68.356, 374.596],
  ["M9", 57.796, 411.556],
  ["M9", 57.796, 416.836],
  ["M9", 57.796, 422.116],
  ["M9", 63.076, 411.556],
  ["M9", 63.076, 416.836],
  ["M9", 63.076, 422.116],
  ["M9", 68.356, 411.556],
  ["M9", 68.356, 416.836],
  ["M9", 68.356, 422.116],
  ["M9", 110.596, 15.556],
  ["M9", 110.596, 20.836],
  ["M9", 110.596, 26.116],
  ["M9", 115.876, 15.556],
  ["M9", 115.876, 20.836],
  ["M9", 115.876, 26.116],
  ["M9", 121.156, 15.556],
  ["M9", 121.156, 20.836],
  ["M9", 121.156, 26.116],
  ["M9", 110.596, 63.076],
  ["M9", 110.596, 68.356],
  ["M9", 110.596, 73.636],
  ["M9", 115.876, 63.076],
  ["M9", 115.876, 68.356],
  ["M9", 115.876, 73.636],
  ["M9", 121.156, 63.076],
  ["M9", 121.156, 68.356],
  ["M9", 121.156, 73.636],
  ["M9", 110.596, 115.876],
  ["M9", 110.596, 121.156],
  ["M9", 110.596, 126.436],
  ["M9", 115.876, 115.876],
  ["M9", 115.876, 121.156],
  ["M9", 115.876, 126.436],
  ["M9", 121.156, 115.876],
  ["M9", 121.156, 121.156],
  ["M9", 121.156, 126.436],
  ["M9", 110.596, 163.396],
  ["M9", 110.596, 168.676],
  ["M9", 110.596, 173.956],
  ["M9", 115.876, 163.396],
  ["M9", 115.876, 168.676],
  ["M9", 115.876, 173.956],
  ["M9", 121.156, 163.396],
  ["M9", 121.156, 168.676],
  ["M9", 121.156, 173.956],
  ["M9", 110.596, 210.916],
  ["M9", 110.596, 216.196],
  ["M9", 110.596, 221.476],
  ["M9", 110.596, 226.756],
  ["M9", 115.876, 210.916],
  ["M9", 115.876, 216.196],
  ["M9", 115.876, 221.476],
  ["M9", 115.876, 226.756],
  ["M9", 121.156, 210.916],
  ["M9", 121.156, 216.196],
  ["M9", 121.156, 221.476],
  ["M9", 121.156, 226.756],
  ["M9", 110.596, 263.716],
  ["M9", 110.596, 268.996],
  ["M9", 110.596, 274.276],
  ["M9", 115.876, 263.716],
  ["M9", 115.876, 268.996],
  ["M9", 115.876, 274.276],
  ["M9", 121.156, 263.716],
  ["M9", 121.156, 268.996],
  ["M9", 121.156, 274.276],
  ["M9", 110.596, 311.236],
  ["M9", 110.596, 316.516],
  ["M9", 110.596, 321.796],
  ["M9", 115.876, 311.236],
  ["M9", 115.876, 316.516],
  ["M9", 115.876, 321.796],
  ["M9", 121.156, 311.236],
  ["M9", 121.156, 316.516],
  ["M9", 121.156, 321.796],
  ["M9", 110.596, 364.036],
  ["M9", 110.596, 369.316],
  ["M9", 110.596, 374.596],
  ["M9", 115.876, 364.036],
  ["M9", 115.876, 369.316],
  ["M9", 115.876, 374.596],
  ["M9", 121.156, 364.036],
  ["M9", 121.156, 369.316],
  ["M9", 121.156, 374.596],
  ["M9", 110.596, 411.556],
  ["M9", 110.596, 416.836],
  ["M9", 110.596, 422.116],
  ["M9", 115.876, 411.556],
  ["M9", 115.876, 416.836],
  ["M9", 115.876, 422.116],
  ["M9", 121.156, 411.556],
  ["M9", 121.156, 416.836],
  ["M9", 121.156, 422.116],
  ["M9", 158.116, 15.556],
  ["M9", 158.116, 20.836],
  ["M9", 158.116, 26.116],
  ["M9", 163.396, 15.556],
  ["M9", 163.396, 20.836],
  ["M9", 163.396, 26.116],
  ["M9", 168.676, 15.556],
  ["M9", 168.676, 20.836],
  ["M9", 168.676, 26.116],
  ["M9", 158.116, 63.076],
  ["M9", 158.116, 68.356],
  ["M9", 158.116, 73.636],
  ["M9", 163.396, 63.076],
  ["M9", 163.396, 68.356],
  ["M9", 163.396, 73.636],
  ["M9", 168.676, 63.076],
  ["M9", 168.676, 68.356],
  ["M9", 168.676, 73.636],
  ["M9", 158.116, 115.876],
  ["M9", 158.116, 121.156],
  ["M9", 158.116, 126.436],
  ["M9", 163.396, 115.876],
  ["M9", 163.396, 121.156],
  ["M9", 163.396, 126.436],
  ["M9", 168.676, 115.876],
  ["M9", 168.676, 121.156],
  ["M9", 168.676, 126.436],
  ["M9", 158.116, 163.396],
  ["M9", 158.116, 168.676],
  ["M9", 158.116, 173.956],
  ["M9", 163.396, 163.396],
  ["M9", 163.396, 168.676],
  ["M9", 163.396, 173.956],
  ["M9", 168.676, 163.396],
  ["M9", 168.676, 168.676],
  ["M9", 168.676, 173.956],
  ["M9", 158.116, 210.916],
  ["M9", 158.116, 216.196],
  ["M9", 158.116, 221.476],
  ["M9", 158.116, 226.756],
  ["M9", 163.396, 210.916],
  ["M9", 163.396, 216.196],
  ["M9", 163.396, 221.476],
  ["M9", 163.396, 226.756],
  ["M9", 168.676, 210.916],
  ["M9", 168.676, 216.196],
  ["M9", 168.676, 221.476],
  ["M9", 168.676, 226.756],
  ["M9", 158.116, 263.716],
  ["M9", 158.116, 268.996],
  ["M9", 158.116, 274.276],
  ["M9", 163.396, 263.716],
  ["M9", 163.396, 268.996],
  ["M9", 163.396, 274.276],
  ["M9", 168.676, 263.716],
  ["M9", 168.676, 268.996],
  ["M9", 168.676, 274.276],
  ["M9", 158.116, 311.236],
  ["M9", 158.116, 316.516],
  ["M9", 158.116, 321.796],
  ["M9", 163.396, 311.236],
  ["M9", 163.396, 316.516],
  ["M9", 163.396, 321.796],
  ["M9", 168.676, 311.236],
  ["M9", 168.676, 316.516],
  ["M9", 168.676, 321.796],
  ["M9", 158.116, 364.036],
  ["M9", 158.116, 369.316],
  ["M9", 158.116, 374.596],
  ["M9", 163.396, 364.036],
  ["M9", 163.396, 369.316],
  ["M9", 163.396, 374.596],
  ["M9", 168.676, 364.036],
  ["M9", 168.676, 369.316],
  ["M9", 168.676, 374.596],
  ["M9", 158.116, 411.556],
  ["M9", 158.116, 416.836],
  ["M9", 158.116, 422.116],
  ["M9", 163.396, 411.556],
  ["M9", 163.396, 416.836],
  ["M9", 163.396, 422.116],
  ["M9", 168.676, 411.556],
  ["M9", 168.676, 416.836],
  ["M9", 168.676, 422.116],
  ["M9", 210.916, 15.556],
  ["M9", 210.916, 20.836],
  ["M9", 210.916, 26.116],
  ["M9", 216.196, 15.556],
  ["M9", 216.196, 20.836],
  ["M9", 216.196, 26.116],
  ["M9", 221.476, 15.556],
  ["M9", 221.476, 20.836],
  ["M9", 221.476, 26.116],
  ["M9", 210.916, 63.076],
  ["M9", 210.916, 68.356],
  ["M9", 210.916, 73.636],
  ["M9", 216.196, 63.076],
  ["M9", 216.196, 68.356],
  ["M9", 216.196, 73.636],
  ["M9", 221.476, 63.076],
  ["M9", 221.476, 68.356],
  ["M9", 221.476, 73.636],
  ["M9", 210.916, 115.876],
  ["M9", 210.916, 121.156],
  ["M9", 210.916, 126.436],
  ["M9", 216.196, 115.876],
  ["M9", 216.196, 121.156],
  ["M9", 216.196, 126.436],
  ["M9", 221.476, 115.876],
  ["M9", 221.476, 121.156],
  ["M9", 221.476, 126.436],
  ["M9", 210.916, 163.396],
  ["M9", 210.916, 168.676],
  ["M9", 210.916, 173.956],
  ["M9", 216.196, 163.396],
  ["M9", 216.196, 168.676],
  ["M9", 216.196, 173.956],
  ["M9", 221.476, 163.396],
  ["M9", 221.476, 168.676],
  ["M9", 221.476, 173.956],
  ["M9", 210.916, 210.916],
  ["M9", 210.916, 216.196],
  ["M9", 210.916, 221.476],
  ["M9", 210.916, 226.756],
  ["M9", 216.196, 210.916],
  ["M9", 216.196, 216.196],
  ["M9", 216.196, 221.476],
  ["M9", 216.196, 226.756],
  ["M9", 221.476, 210.916],
  ["M9", 221.476, 216.196],
  ["M9", 221.476, 221.476],
  ["M9", 221.476, 226.756],
  ["M9", 210.916, 263.716],
  ["M9", 210.916, 268.996],
  ["M9", 210.916, 274.276],
  ["M9", 216.196, 263.716],
  ["M9", 216.196, 268.996],
  ["M9", 216.196, 274.276],
  ["M9", 221.476, 263.716],
  ["M9", 221.476, 268.996],
  ["M9", 221.476, 274.276],
  ["M9", 210.916, 311.236],
  ["M9", 210.916, 316.516],
  ["M9", 210.916, 321.796],
  ["M9", 216.196, 311.236],
  ["M9", 216.196, 316.516],
  ["M9", 216.196, 321.796],
  ["M9", 221.476, 311.236],
  ["M9", 221.476, 316.516],
  ["M9", 221.476, 321.796],
  ["M9", 210.916, 364.036],
  ["M9", 210.916, 369.316],
  ["M9", 210.916, 374.596],
  ["M9", 216.196, 364.036],
  ["M9", 216.196, 369.316],
  ["M9", 216.196, 374.596],
  ["M9", 221.476, 364.036],
  ["M9", 221.476, 369.316],
  ["M9", 221.476, 374.596],
  ["M9", 210.916, 411.556],
  ["M9", 210.916, 416.836],
  ["M9", 210.916, 422.116],
  ["M9", 216.196, 411.556],
  ["M9", 216.196, 416.836],
  ["M9", 216.196, 422.116],
  ["M9", 221.476, 411.556],
  ["M9", 221.476, 416.836],
  ["M9", 221.476, 422.116],
  ["M9", 258.436, 15.556],
  ["M9", 258.436, 20.836],
  ["M9", 258.436, 26.116],
  ["M9", 263.716, 15.556],
  ["M9", 263.716, 20.836],
  ["M9", 263.716, 26.116],
  ["M9", 268.996, 15.556],
  ["M9", 268.996, 20.836],
  ["M9", 268.996, 26.116],
  ["M9", 258.436, 63.076],
  ["M9", 258.436, 68.356],
  ["M9", 258.436, 73.636],
  ["M9", 263.716, 63.076],
  ["M9", 263.716, 68.356],
  ["M9", 263.716, 73.636],
  ["M9", 268.996, 63.076],
  ["M9", 268.996, 68.356],
  ["M9", 268.996, 73.636],
  ["M9", 258.436, 115.876],
  ["M9", 258.436, 121.156],
  ["M9", 258.436, 126.436],
  ["M9", 263.716, 115.876],
  ["M9", 263.716, 121.156],
  ["M9", 263.716, 126.436],
  ["M9", 268.996, 115.876],
  ["M9", 268.996, 121.156],
  ["M9", 268.996, 126.436],
  ["M9", 258.436, 163.396],
  ["M9", 258.436, 168.676],
  ["M9", 258.436, 173.956],
  ["M9", 263.716, 163.396],
  ["M9", 263.716, 168.676],
  ["M9", 263.716, 173.956],
  ["M9", 268.996, 163.396],
  ["M9", 268.996, 168.676],
  ["M9", 268.996, 173.956],
  ["M9", 258.436, 210.916],
  ["M9", 258.436, 216.196],
  ["M9", 258.436, 221.476],
  ["M9", 258.436, 226.756],
  ["M9", 263.716, 210.916],
  ["M9", 263.716, 216.196],
  ["M9", 263.716, 221.476],
  ["M9", 263.716, 226.756],
  ["M9", 268.996, 210.916],
  ["M9", 268.996, 216.196],
  ["M9", 268.996, 221.476],
  ["M9", 268.996, 226.756],
  ["M9", 258.436, 263.716],
  ["M9", 258.436, 268.996],
  ["M9", 258.436, 274.276],
  ["M9", 263.716, 263.716],
  ["M9", 263.716, 268.996],
  ["M9", 263.716, 274.276],
  ["M9", 268.996, 263.716],
  ["M9", 268.996, 268.996],
  ["M9", 268.996, 274.276],
  ["M9", 258.436, 311.236],
  ["M9", 258.436, 316.516],
  ["M9", 258.436, 321.796],
  ["M9", 263.716, 311.236],
  ["M9", 263.716, 316.516],
  ["M9", 263.716, 321.796],
  ["M9", 268.996, 311.236],
  ["M9", 268.996, 316.516],
  ["M9", 268.996, 321.796],
  ["M9", 258.436, 364.036],
  ["M9", 258.436, 369.316],
  ["M9", 258.436, 374.596],
  ["M9", 263.716, 364.036],
  ["M9", 263.716, 369.316],
  ["M9", 263.716, 374.596],
  ["M9", 268.996, 364.036],
  ["M9", 268.996, 369.316],
  ["M9", 268.996, 374.596],
  ["M9", 258.436, 411.556],
  ["M9", 258.436, 416.836],
  ["M9", 258.436, 422.116],
  ["M9", 263.716, 411.556],
  ["M9", 263.716, 416.836],
  ["M9", 263.716, 422.116],
  ["M9", 268.996, 411.556],
  ["M9", 268.996, 416.836],
  ["M9", 268.996, 422.116],
  ["M9", 311.236, 15.556],
  ["M9", 311.236, 20.836],
  ["M9", 311.236, 26.116],
  ["M9", 316.516, 15.556],
  ["M9", 316.516, 20.836],
  ["M9", 316.516, 26.116],
  ["M9", 321.796, 15.556],
  ["M9", 321.796, 20.836],
  ["M9", 321.796, 26.116],
  ["M9", 311.236, 63.076],
  ["M9", 311.236, 68.356],
  ["M9", 311.236, 73.636],
  ["M9", 316.516, 63.076],
  ["M9", 316.516, 68.356],
  ["M9", 316.516, 73.636],
  ["M9", 321.796, 63.076],
  ["M9", 321.796, 68.356],
  ["M9", 321.796, 73.636],
  ["M9", 311.236, 115.876],
  ["M9", 311.236, 121.156],
  ["M9", 311.236, 126.436],
  ["M9", 316.516, 115.876],
  ["M9", 316.516, 121.156],
  ["M9", 316.516, 126.436],
  ["M9", 321.796, 115.876],
  ["M9", 321.796, 121.156],
  ["M9", 321.796, 126.436],
  ["M9", 311.236, 163.396],
  ["M9", 311.236, 168.676],
  ["M9", 311.236, 173.956],
  ["M9", 316.516, 163.396],
  ["M9", 316.516, 168.676],
  ["M9", 316.516, 173.956],
  ["M9", 321.796, 163.396],
  ["M9", 321.796, 168.676],
  ["M9", 321.796, 173.956],
  ["M9", 311.236, 210.916],
  ["M9", 311.236, 216.196],
  ["M9", 311.236, 221.476],
  ["M9", 311.236, 226.756],
  ["M9", 316.516, 210.916],
  ["M9", 316.516, 216.196],
  ["M9", 316.516, 221.476],
  ["M9", 316.516, 226.756],
  ["M9", 321.796, 210.916],
  ["M9", 321.796, 216.196],
  ["M9", 321.796, 221.476],
  ["M9", 321.796, 226.756],
  ["M9", 311.236, 263.716],
  ["M9", 311.236, 268.996],
  ["M9", 311.236, 274.276],
  ["M9", 316.516, 263.716],
  ["M9", 316.516, 268.996],
  ["M9", 316.516, 274.276],
  ["M9", 321.796, 263.716],
  ["M9", 321.796, 268.996],
  ["M9", 321.796, 274.276],
  ["M9", 311.236, 311.236],
  ["M9", 311.236, 316.516],
  ["M9", 311.236, 321.796],
  ["M9", 316.516, 311.236],
  ["M9", 316.516, 316.516],
  ["M9", 316.516, 321.796],
  ["M9", 321.796, 311.236],
  ["M9", 321.796, 316.516],
  ["M9", 321.796, 321.796],
  ["M9", 311.236, 364.036],
  ["M9", 311.236, 369.316],
  ["M9", 311.236, 374.596],
  ["M9", 316.516, 364.036],
  ["M9", 316.516, 369.316],
  ["M9", 316.516, 374.596],
  ["M9", 321.796, 364.036],
  ["M9", 321.796, 369.316],
  ["M9", 321.796, 374.596],
  ["M9", 311.236, 411.556],
  ["M9", 311.236, 416.836],
  ["M9", 311.236, 422.116],
  ["M9", 316.516, 411.556],
  ["M9", 316.516, 416.836],
  ["M9", 316.516, 422.116],
  ["M9", 321.796, 411.556],
  ["M9", 321.796, 416.836],
  ["M9", 321.796, 422.116],
  ["M9", 358.756, 15.556],
  ["M9", 358.756, 20.836],
  ["M9", 358.756, 26.116],
  ["M9", 364.036, 15.556],
  ["M9", 364.036, 20.836],
  ["M9", 364.036, 26.116],
  ["M9", 369.316, 15.556],
  ["M9", 369.316, 20.836],
  ["M9", 369.316, 26.116],
  ["M9", 358.756, 63.076],
  ["M9", 358.756, 68.356],
  ["M9", 358.756, 73.636],
  ["M9", 364.036, 63.076],
  ["M9", 364.036, 68.356],
  ["M9", 364.036, 73.636],
  ["M9", 369.316, 63.076],
  ["M9", 369.316, 68.356],
  ["M9", 369.316, 73.636],
  ["M9", 358.756, 115.876],
  ["M9", 358.756, 121.156],
  ["M9", 358.756, 126.436],
  ["M9", 364.036, 115.876],
  ["M9", 364.036, 121.156],
  ["M9", 364.036, 126.436],
  ["M9", 369.316, 115.876],
  ["M9", 369.316, 121.156],
  ["M9", 369.316, 126.436],
  ["M9", 358.756, 163.396],
  ["M9", 358.756, 168.676],
  ["M9", 358.756, 173.956],
  ["M9", 364.036, 163.396],
  ["M9", 364.036, 168.676],
  ["M9", 364.036, 173.956],
  ["M9", 369.316, 163.396],
  ["M9", 369.316, 168.676],
  ["M9", 369.316, 173.956],
  ["M9", 358.756, 210.916],
  ["M9", 358.756, 216.196],
  ["M9", 358.756, 221.476],
  ["M9", 358.756, 226.756],
  ["M9", 364.036, 210.916],
  ["M9", 364.036, 216.196],
  ["M9", 364.036, 221.476],
  ["M9", 364.036, 226.756],
  ["M9", 369.316, 210.916],
  ["M9", 369.316, 216.196],
  ["M9", 369.316, 221.476],
  ["M9", 369.316, 226.756],
  ["M9", 358.756, 263.716],
  ["M9", 358.756, 268.996],
  ["M9", 358.756, 274.276],
  ["M9", 364.036, 263.716],
  ["M9", 364.036, 268.996],
  ["M9", 364.036, 274.276],
  ["M9", 369.316, 263.716],
  ["M9", 369.316, 268.996],
  ["M9", 369.316, 274.276],
  ["M9", 358.756, 311.236],
  ["M9", 358.756, 316.516],
  ["M9", 358.756, 321.796],
  ["M9", 364.036, 311.236],
  ["M9", 364.036, 316.516],
  ["M9", 364.036, 321.796],
  ["M9", 369.316, 311.236],
  ["M9", 369.316, 316.516],
  ["M9", 369.316, 321.796],
  ["M9", 358.756, 364.036],
  ["M9", 358.756, 369.316],
  ["M9", 358.756, 374.596],
  ["M9", 364.036, 364.036],
  ["M9", 364.036, 369.316],
  ["M9", 364.036, 374.596],
  ["M9", 369.316, 364.036],
  ["M9", 369.316, 369.316],
  ["M9", 369.316, 374.596],
  ["M9", 358.756, 411.556],
  ["M9", 358.756, 416.836],
  ["M9", 358.756, 422.116],
  ["M9", 364.036, 411.556],
  ["M9", 364.036, 416.836],
  ["M9", 364.036, 422.116],
  ["M9", 369.316, 411.556],
  ["M9", 369.316, 416.836],
  ["M9", 369.316, 422.116],
  ["M9", 406.276, 15.556],
  ["M9", 406.276, 20.836],
  ["M9", 406.276, 26.116],
  ["M9", 411.556, 15.556],
  ["M9", 411.556, 20.836],
  ["M9", 411.556, 26.116],
  ["M9", 416.836, 15.556],
  ["M9", 416.836, 20.836],
  ["M9", 416.836, 26.116],
  ["M9", 422.116, 15.556],
  ["M9", 422.116, 20.836],
  ["M9", 422.116, 26.116],
  ["M9", 406.276, 63.076],
  ["M9", 406.276, 68.356],
  ["M9", 406.276, 73.636],
  ["M9", 411.556, 63.076],
  ["M9", 411.556, 68.356],
  ["M9", 411.556, 73.636],
  ["M9", 416.836, 63.076],
  ["M9", 416.836, 68.356],
  ["M9", 416.836, 73.636],
  ["M9", 422.116, 63.076],
  ["M9", 422.116, 68.356],
  ["M9", 422.116, 73.636],
  ["M9", 406.276, 115.876],
  ["M9", 406.276, 121.156],
  ["M9", 406.276, 126.436],
  ["M9", 411.556, 115.876],
  ["M9", 411.556, 121.156],
  ["M9", 411.556, 126.436],
  ["M9", 416.836, 115.876],
  ["M9", 416.836, 121.156],
  ["M9", 416.836, 126.436],
  ["M9", 422.116, 115.876],
  ["M9", 422.116, 121.156],
  ["M9", 422.116, 126.436],
  ["M9", 406.276, 163.396],
  ["M9", 406.276, 168.676],
  ["M9", 406.276, 173.956],
  ["M9", 411.556, 163.396],
  ["M9", 411.556, 168.676],
  ["M9", 411.556, 173.956],
  ["M9", 416.836, 163.396],
  ["M9", 416.836, 168.676],
  ["M9", 416.836, 173.956],
  ["M9", 422.116, 163.396],
  ["M9", 422.116, 168.676],
  ["M9", 422.116, 173.956],
  ["M9", 406.276, 210.916],
  ["M9", 406.276, 216.196],
  ["M9", 406.276, 221.476],
  ["M9", 406.276, 226.756],
  ["M9", 411.556, 210.916],
  ["M9", 411.556, 216.196],
  ["M9", 411.556, 221.476],
  ["M9", 411.556, 226.756],
  ["M9", 416.836, 210.916],
  ["M9", 416.836, 216.196],
  ["M9", 416.836, 221.476],
  ["M9", 416.836, 226.756],
  ["M9", 422.116, 210.916],
  ["M9", 422.116, 216.196],
  ["M9", 422.116, 221.476],
  ["M9", 422.116, 226.756],
  ["M9", 406.276, 263.716],
  ["M9", 406.276, 268.996],
  ["M9", 406.276, 274.276],
  ["M9", 411.556, 263.716],
  ["M9", 411.556, 268.996],
  ["M9", 411.556, 274.276],
  ["M9", 416.836, 263.716],
  ["M9", 416.836, 268.996],
  ["M9", 416.836, 274.276],
  ["M9", 422.116, 263.716],
  ["M9", 422.116, 268.996],
  ["M9", 422.116, 274.276],
  ["M9", 406.276, 311.236],
  ["M9", 406.276, 316.516],
  ["M9", 406.276, 321.796],
  ["M9", 411.556, 311.236],
  ["M9", 411.556, 316.516],
  ["M9", 411.556, 321.796],
  ["M9", 416.836, 311.236],
  ["M9", 416.836, 316.516],
  ["M9", 416.836, 321.796],
  ["M9", 422.116, 311.236],
  ["M9", 422.116, 316.516],
  ["M9", 422.116, 321.796],
  ["M9", 406.276, 364.036],
  ["M9", 406.276, 369.316],
  ["M9", 406.276, 374.596],
  ["M9", 411.556, 364.036],
  ["M9", 411.556, 369.316],
  ["M9", 411.556, 374.596],
  ["M9", 416.836, 364.036],
  ["M9", 416.836, 369.316],
  ["M9", 416.836, 374.596],
  ["M9", 422.116, 364.036],
  ["M9", 422.116, 369.316],
  ["M9", 422.116, 374.596],
  ["M9", 406.276, 411.556],
  ["M9", 406.276, 416.836],
  ["M9", 406.276, 422.116],
  ["M9", 411.556, 411.556],
  ["M9", 411.556, 416.836],
  ["M9", 411.556, 422.116],
  ["M9", 416.836, 411.556],
  ["M9", 416.836, 416.836],
  ["M9", 416.836, 422.116],
  ["M9", 422.116, 411.556],
  ["M9", 422.116, 416.836],
  ["M9", 422.116, 422.116],
]
sources.VSS = [
  ["M9", 34.036, 39.316],
  ["M9", 34.036, 44.596],
  ["M9", 34.036, 49.876],
  ["M9", 39.316, 39.316],
  ["M9", 39.316, 44.596],
  ["M9", 39.316, 49.876],
  ["M9", 44.596, 39.316],
  ["M9", 44.596, 44.596],
  ["M9", 44.596, 49.876],
  ["M9", 34.036, 86.836],
  ["M9", 34.036, 92.116],
  ["M9", 34.036, 97.396],
  ["M9", 39.316, 86.836],
  ["M9", 39.316, 92.116],
  ["M9", 39.316, 97.396],
  ["M9", 44.596, 86.836],
  ["M9", 44.596, 92.116],
  ["M9", 44.596, 97.396],
  ["M9", 34.036, 139.636],
  ["M9", 34.036, 144.916],
  ["M9", 34.036, 150.196],
  ["M9", 39.316, 139.636],
  ["M9", 39.316, 144.916],
  ["M9", 39.316, 150.196],
  ["M9", 44.596, 139.636],
  ["M9", 44.596, 144.916],
  ["M9", 44.596, 150.196],
  ["M9", 34.036, 187.156],
  ["M9", 34.036, 192.436],
  ["M9", 34.036, 197.716],
  ["M9", 39.316, 187.156],
  ["M9", 39.316, 192.436],
  ["M9", 39.316, 197.716],
  ["M9", 44.596, 187.156],
  ["M9", 44.596, 192.436],
  ["M9", 44.596, 197.716],
  ["M9", 34.036, 239.956],
  ["M9", 34.036, 245.236],
  ["M9", 34.036, 250.516],
  ["M9", 39.316, 239.956],
  ["M9", 39.316, 245.236],
  ["M9", 39.316, 250.516],
  ["M9", 44.596, 239.956],
  ["M9", 44.596, 245.236],
  ["M9", 44.596, 250.516],
  ["M9", 34.036, 287.476],
  ["M9", 34.036, 292.756],
  ["M9", 34.036, 298.036],
  ["M9", 39.316, 287.476],
  ["M9", 39.316, 292.756],
  ["M9", 39.316, 298.036],
  ["M9", 44.596, 287.476],
  ["M9", 44.596, 292.756],
  ["M9", 44.596, 298.036],
  ["M9", 34.036, 340.276],
  ["M9", 34.036, 345.556],
  ["M9", 34.036, 350.836],
  ["M9", 39.316, 340.276],
  ["M9", 39.316, 345.556],
  ["M9", 39.316, 350.836],
  ["M9", 44.596, 340.276],
  ["M9", 44.596, 345.556],
  ["M9", 44.596, 350.836],
  ["M9", 34.036, 387.796],
  ["M9", 34.036, 393.076],
  ["M9", 34.036, 398.356],
  ["M9", 39.316, 387.796],
  ["M9", 39.316, 393.076],
  ["M9", 39.316, 398.356],
  ["M9", 44.596, 387.796],
  ["M9", 44.596, 393.076],
  ["M9", 44.596, 398.356],
  ["M9", 34.036, 440.596],
  ["M9", 34.036, 445.876],
  ["M9", 34.036, 451.156],
  ["M9", 39.316, 440.596],
  ["M9", 39.316, 445.876],
  ["M9", 39.316, 451.156],
  ["M9", 44.596, 440.596],
  ["M9", 44.596, 445.876],
  ["M9", 44.596, 451.156],
  ["M9", 81.556, 39.316],
  ["M9", 81.556, 44.596],
  ["M9", 81.556, 49.876],
  ["M9", 86.836, 39.316],
  ["M9", 86.836, 44.596],
  ["M9", 86.836, 49.876],
  ["M9", 92.116, 39.316],
  ["M9", 92.116, 44.596],
  ["M9", 92.116, 49.876],
  ["M9", 81.556, 86.836],
  ["M9", 81.556, 92.116],
  ["M9", 81.556, 97.396],
  ["M9", 86.836, 86.836],
  ["M9", 86.836, 92.116],
  ["M9", 86.836, 97.396],
  ["M9", 92.116, 86.836],
  ["M9", 92.116, 92.116],
  ["M9", 92.116, 97.396],
  ["M9", 81.556, 139.636],
  ["M9", 81.556, 144.916],
  ["M9", 81.556, 150.196],
  ["M9", 86.836, 139.636],
  ["M9", 86.836, 144.916],
  ["M9", 86.836, 150.196],
  ["M9", 92.116, 139.636],
  ["M9", 92.116, 144.916],
  ["M9", 92.116, 150.196],
  ["M9", 81.556, 187.156],
  ["M9", 81.556, 192.436],
  ["M9", 81.556, 197.716],
  ["M9", 86.836, 187.156],
  ["M9", 86.836, 192.436],
  ["M9", 86.836, 197.716],
  ["M9", 92.116, 187.156],
  ["M9", 92.116, 192.436],
  ["M9", 92.116, 197.716],
  ["M9", 81.556, 239.956],
  ["M9", 81.556, 245.236],
  ["M9", 81.556, 250.516],
  ["M9", 86.836, 239.956],
  ["M9", 86.836, 245.236],
  ["M9", 86.836, 250.516],
  ["M9", 92.116, 239.956],
  ["M9", 92.116, 245.236],
  ["M9", 92.116, 250.516],
  ["M9", 81.556, 287.476],
  ["M9", 81.556, 292.756],
  ["M9", 81.556, 298.036],
  ["M9", 86.836, 287.476],
  ["M9", 86.836, 292.756],
  ["M9", 86.836, 298.036],
  ["M9", 92.116, 287.476],
  ["M9", 92.116, 292.756],
  ["M9", 92.116, 298.036],
  ["M9", 81.556, 340.276],
  ["M9", 81.556, 345.556],
  ["M9", 81.556, 350.836],
  ["M9", 86.836, 340.276],
  ["M9", 86.836, 345.556],
  ["M9", 86.836, 350.836],
  ["M9", 92.116, 340.276],
  ["M9", 92.116, 345.556],
  ["M9", 92.116, 350.836],
  ["M9", 81.556, 387.796],
  ["M9", 81.556, 393.076],
  ["M9", 81.556, 398.356],
  ["M9", 86.836, 387.796],
  ["M9", 86.836, 393.076],
  ["M9", 86.836, 398.356],
  ["M9", 92.116, 387.796],
  ["M9", 92.116, 393.076],
  ["M9", 92.116, 398.356],
  ["M9", 81.556, 440.596],
  ["M9", 81.556, 445.876],
  ["M9", 81.556, 451.156],
  ["M9", 86.836, 440.596],
  ["M9", 86.836, 445.876],
  ["M9", 86.836, 451.156],
  ["M9", 92.116, 440.596],
  ["M9", 92.116, 445.876],
  ["M9", 92.116, 451.156],
  ["M9", 134.356, 39.316],
  ["M9", 134.356, 44.596],
  ["M9", 134.356, 49.876],
  ["M9", 139.636, 39.316],
  ["M9", 139.636, 44.596],
  ["M9", 139.636, 49.876],
  ["M9", 144.916, 39.316],
  ["M9", 144.916, 44.596],
  ["M9", 144.916, 49.876],
  ["M9", 134.356, 86.836],
  ["M9", 134.356, 92.116],
  ["M9", 134.356, 97.396],
  ["M9", 139.636, 86.836],
  ["M9", 139.636, 92.116],
  ["M9", 139.636, 97.396],
  ["M9", 144.916, 86.836],
  ["M9", 144.916, 92.116],
  ["M9", 144.916, 97.396],
  ["M9", 134.356, 139.636],
  ["M9", 134.356, 144.916],
  ["M9", 134.356, 150.196],
  ["M9", 139.636, 139.636],
  ["M9", 139.636, 144.916],
  ["M9", 139.636, 150.196],
  ["M9", 144.916, 139.636],
  ["M9", 144.916, 144.916],
  ["M9", 144.916, 150.196],
  ["M9", 134.356, 187.156],
  ["M9", 134.356, 192.436],
  ["M9", 134.356, 197.716],
  ["M9", 139.636, 187.156],
  ["M9", 139.636, 192.436],
  ["M9", 139.636, 197.716],
  ["M9", 144.916, 187.156],
  ["M9", 144.916, 192.436],
  ["M9", 144.916, 197.716],
  ["M9", 134.356, 239.956],
  ["M9", 134.356, 245.236],
  ["M9", 134.356, 250.516],
  ["M9", 139.636, 239.956],
  ["M9", 139.636, 245.236],
  ["M9", 139.636, 250.516],
  ["M9", 144.916, 239.956],
  ["M9", 144.916, 245.236],
  ["M9", 144.916, 250.516],
  ["M9", 134.356, 287.476],
  ["M9", 134.356, 292.756],
  ["M9", 134.356, 298.036],
  ["M9", 139.636, 287.476],
  ["M9", 139.636, 292.756],
  ["M9", 139.636, 298.036],
  ["M9", 144.916, 287.476],
  ["M9", 144.916, 292.756],
  ["M9", 144.916, 298.036],
  ["M9", 134.356, 340.276],
  ["M9", 134.356, 345.556],
  ["M9", 134.356, 350.836],
  ["M9", 139.636, 340.276],
  ["M9", 139.636, 345.556],
  ["M9", 139.636, 350.836],
  ["M9", 144.916, 340.276],
  ["M9", 144.916, 345.556],
  ["M9", 144.916, 350.836],
  ["M9", 134.356, 387.796],
  ["M9", 134.356, 393.076],
  ["M9", 134.356, 398.356],
  ["M9", 139.636, 387.796],
  ["M9", 139.636, 393.076],
  ["M9", 139.636, 398.356],
  ["M9", 144.916, 387.796],
  ["M9", 144.916, 393.076],
  ["M9", 144.916, 398.356],
  ["M9", 134.356, 440.596],
  ["M9", 134.356, 445.876],
  ["M9", 134.356, 451.156],
  ["M9", 139.636, 440.596],
  ["M9", 139.636, 445.876],
  ["M9", 139.636, 451.156],
  ["M9", 144.916, 440.596],
  ["M9", 144.916, 445.876],
  ["M9", 144.916, 451.156],
  ["M9", 181.876, 39.316],
  ["M9", 181.876, 44.596],
  ["M9", 181.876, 49.876],
  ["M9", 187.156, 39.316],
  ["M9", 187.156, 44.596],
  ["M9", 187.156, 49.876],
  ["M9", 192.436, 39.316],
  ["M9", 192.436, 44.596],
  ["M9", 192.436, 49.876],
  ["M9", 181.876, 86.836],
  ["M9", 181.876, 92.116],
  ["M9", 181.876, 97.396],
  ["M9", 187.156, 86.836],
  ["M9", 187.156, 92.116],
  ["M9", 187.156, 97.396],
  ["M9", 192.436, 86.836],
  ["M9", 192.436, 92.116],
  ["M9", 192.436, 97.396],
  ["M9", 181.876, 139.636],
  ["M9", 181.876, 144.916],
  ["M9", 181.876, 150.196],
  ["M9", 187.156, 139.636],
  ["M9", 187.156, 144.916],
  ["M9", 187.156, 150.196],
  ["M9", 192.436, 139.636],
  ["M9", 192.436, 144.916],
  ["M9", 192.436, 150.196],
  ["M9", 181.876, 187.156],
  ["M9", 181.876, 192.436],
  ["M9", 181.876, 197.716],
  ["M9", 187.156, 187.156],
  ["M9", 187.156, 192.436],
  ["M9", 187.156, 197.716],
  ["M9", 192.436, 187.156],
  ["M9", 192.436, 192.436],
  ["M9", 192.436, 197.716],
  ["M9", 181.876, 239.956],
  ["M9", 181.876, 245.236],
  ["M9", 181.876, 250.516],
  ["M9", 187.156, 239.956],
  ["M9", 187.156, 245.236],
  ["M9", 187.156, 250.516],
  ["M9", 192.436, 239.956],
  ["M9", 192.436, 245.236],
  ["M9", 192.436, 250.516],
  ["M9", 181.876, 287.476],
  ["M9", 181.876, 292.756],
  ["M9", 181.876, 298.036],
  ["M9", 187.156, 287.476],
  ["M9", 187.156, 292.756],
  ["M9", 187.156, 298.036],
  ["M9", 192.436, 287.476],
  ["M9", 192.436, 292.756],
  ["M9", 192.436, 298.036],
  ["M9", 181.876, 340.276],
  ["M9", 181.876, 345.556],
  ["M9", 181.876, 350.836],
  ["M9", 187.156, 340.276],
  ["M9", 187.156, 345.556],
  ["M9", 187.156, 350.836],
  ["M9", 192.436, 340.276],
  ["M9", 192.436, 345.556],
  ["M9", 192.436, 350.836],
  ["M9", 181.876, 387.796],
  ["M9", 181.876, 393.076],
  ["M9", 181.876, 398.356],
  ["M9", 187.156, 387.796],
  ["M9", 187.156, 393.076],
  ["M9", 187.156, 398.356],
  ["M9", 192.436, 387.796],
  ["M9", 192.436, 393.076],
  ["M9", 192.436, 398.356],
  ["M9", 181.876, 440.596],
  ["M9", 181.876, 445.876],
  ["M9", 181.876, 451.156],
  ["M9", 187.156, 440.596],
  ["M9", 187.156, 445.876],
  ["M9", 187.156, 451.156],
  ["M9", 192.436, 440.596],
  ["M9", 192.436, 445.876],
  ["M9", 192.436, 451.156],
  ["M9", 234.676, 39.316],
  ["M9", 234.676, 44.596],
  ["M9", 234.676, 49.876],
  ["M9", 239.956, 39.316],
  ["M9", 239.956, 44.596],
  ["M9", 239.956, 49.876],
  ["M9", 245.236, 39.316],
  ["M9", 245.236, 44.596],
  ["M9", 245.236, 49.876],
  ["M9", 234.676, 86.836],
  ["M9", 234.676, 92.116],
  ["M9", 234.676, 97.396],
  ["M9", 239.956, 86.836],
  ["M9", 239.956, 92.116],
  ["M9", 239.956, 97.396],
  ["M9", 245.236, 86.836],
  ["M9", 245.236, 92.116],
  ["M9", 245.236, 97.396],
  ["M9", 234.676, 139.636],
  ["M9", 234.676, 144.916],
  ["M9", 234.676, 150.196],
  ["M9", 239.956, 139.636],
  ["M9", 239.956, 144.916],
  ["M9", 239.956, 150.196],
  ["M9", 245.236, 139.636],
  ["M9", 245.236, 144.916],
  ["M9", 245.236, 150.196],
  ["M9", 234.676, 187.156],
  ["M9", 234.676, 192.436],
  ["M9", 234.676, 197.716],
  ["M9", 239.956, 187.156],
  ["M9", 239.956, 192.436],
  ["M9", 239.956, 197.716],
  ["M9", 245.236, 187.156],
  ["M9", 245.236, 192.436],
  ["M9", 245.236, 197.716],
  ["M9", 234.676, 239.956],
  ["M9", 234.676, 245.236],
  ["M9", 234.676, 250.516],
  ["M9", 239.956, 239.956],
  ["M9", 239.956, 245.236],
  ["M9", 239.956, 250.516],
  ["M9", 245.236, 239.956],
  ["M9", 245.236, 245.236],
  ["M9", 245.236, 250.516],
  ["M9", 234.676, 287.476],
  ["M9", 234.676, 292.756],
  ["M9", 234.676, 298.036],
  ["M9", 239.956, 287.476],
  ["M9", 239.956, 292.756],
  ["M9", 239.956, 298.036],
  ["M9", 245.236, 287.476],
  ["M9", 245.236, 292.756],
  ["M9", 245.236, 298.036],
  ["M9", 234.676, 340.276],
  ["M9", 234.676, 345.556],
  ["M9", 234.676, 350.836],
  ["M9", 239.956, 340.276],
  ["M9", 239.956, 345.556],
  ["M9", 239.956, 350.836],
  ["M9", 245.236, 340.276],
  ["M9", 245.236, 345.556],
  ["M9", 245.236, 350.836],
  ["M9", 234.676, 387.796],
  ["M9", 234.676, 393.076],
  ["M9", 234.676, 398.356],
  ["M9", 239.956, 387.796],
  ["M9", 239.956, 393.076],
  ["M9", 239.956, 398.356],
  ["M9", 245.236, 387.796],
  ["M9", 245.236, 393.076],
  ["M9", 245.236, 398.356],
  ["M9", 234.676, 440.596],
  ["M9", 234.676, 445.876],
  ["M9", 234.676, 451.156],
  ["M9", 239.956, 440.596],
  ["M9", 239.956, 445.876],
  ["M9", 239.956, 451.156],
  ["M9", 245.236, 440.596],
  ["M9", 245.236, 445.876],
  ["M9", 245.236, 451.156],
  ["M9", 282.196, 39.316],
  ["M9", 282.196, 44.596],
  ["M9", 282.196, 49.876],
  ["M9", 287.476, 39.316],
  ["M9", 287.476, 44.596],
  ["M9", 287.476, 49.876],
  ["M9", 292.756, 39.316],
  ["M9", 292.756, 44.596],
  ["M9", 292.756, 49.876],
  ["M9", 282.196, 86.836],
  ["M9", 282.196, 92.116],
  ["M9", 282.196, 97.396],
  ["M9", 287.476, 86.836],
  ["M9", 287.476, 92.116],
  ["M9", 287.476, 97.396],
  ["M9", 292.756, 86.836],
  ["M9", 292.756, 92.116],
  ["M9", 292.756, 97.396],
  ["M9", 282.196, 139.636],
  ["M9", 282.196, 144.916],
  ["M9", 282.196, 150.196],
  ["M9", 287.476, 139.636],
  ["M9", 287.476, 144.916],
  ["M9", 287.476, 150.196],
  ["M9", 292.756, 139.636],
  ["M9", 292.756, 144.916],
  ["M9", 292.756, 150.196],
  ["M9", 282.196, 187.156],
  ["M9", 282.196, 192.436],
  ["M9", 282.196, 197.716],
  ["M9", 287.476, 187.156],
  ["M9", 287.476, 192.436],
  ["M9", 287.476, 197.716],
  ["M9", 292.756, 187.156],
  ["M9", 292.756, 192.436],
  ["M9", 292.756, 197.716],
  ["M9", 282.196, 239.956],
  ["M9", 282.196, 245.236],
  ["M9", 282.196, 250.516],
  ["M9", 287.476, 239.956],
  ["M9", 287.476, 245.236],
  ["M9", 287.476, 250.516],
  ["M9", 292.756, 239.956],
  ["M9", 292.756, 245.236],
  ["M9", 292.756, 250.516],
  ["M9", 282.196, 287.476],
  ["M9", 282.196, 292.756],
  ["M9", 282.196, 298.036],
  ["M9", 287.476, 287.476],
  ["M9", 287.476, 292.756],
  ["M9", 287.476, 298.036],
  ["M9", 292.756, 287.476],
  ["M9", 292.756, 292.756],
  ["M9", 292.756, 298.036],
  ["M9", 282.196, 340.276],
  ["M9", 282.196, 345.556],
  ["M9", 282.196, 350.836],
  ["M9", 287.476, 340.276],
  ["M9", 287.476, 345.556],
  ["M9", 287.476, 350.836],
  ["M9", 292.756, 340.276],
  ["M9", 292.756, 345.556],
  ["M9", 292.756, 350.836],
  ["M9", 282.196, 387.796],
  ["M9", 282.196, 393.076],
  ["M9", 282.196, 398.356],
  ["M9", 287.476, 387.796],
  ["M9", 287.476, 393.076],
  ["M9", 287.476, 398.356],
  ["M9", 292.756, 387.796],
  ["M9", 292.756, 393.076],
  ["M9", 292.756, 398.356],
  ["M9", 282.196, 440.596],
  ["M9", 282.196, 445.876],
  ["M9", 282.196, 451.156],
  ["M9", 287.476, 440.596],
  ["M9", 287.476, 445.876],
  ["M9", 287.476, 451.156],
  ["M9", 292.756, 440.596],
  ["M9", 292.756, 445.876],
  ["M9", 292.756, 451.156],
  ["M9", 334.996, 39.316],
  ["M9", 334.996, 44.596],
  ["M9", 334.996, 49.876],
  ["M9", 340.276, 39.316],
  ["M9", 340.276, 44.596],
  ["M9", 340.276, 49.876],
  ["M9", 345.556, 39.316],
  ["M9", 345.556, 44.596],
  ["M9", 345.556, 49.876],
  ["M9", 334.996, 86.836],
  ["M9", 334.996, 92.116],
  ["M9", 334.996, 97.396],
  ["M9", 340.276, 86.836],
  ["M9", 340.276, 92.116],
  ["M9", 340.276, 97.396],
  ["M9", 345.556, 86.836],
  ["M9", 345.556, 92.116],
  ["M9", 345.556, 97.396],
  ["M9", 334.996, 139.636],
  ["M9", 334.996, 144.916],
  ["M9", 334.996, 150.196],
  ["M9", 340.276, 139.636],
  ["M9", 340.276, 144.916],
  ["M9", 340.276, 150.196],
  ["M9", 345.556, 139.636],
  ["M9", 345.556, 144.916],
  ["M9", 345.556, 150.196],
  ["M9", 334.996, 187.156],
  ["M9", 334.996, 192.436],
  ["M9", 334.996, 197.716],
  ["M9", 340.276, 187.156],
  ["M9", 340.276, 192.436],
  ["M9", 340.276, 197.716],
  ["M9", 345.556, 187.156],
  ["M9", 345.556, 192.436],
  ["M9", 345.556, 197.716],
  ["M9", 334.996, 239.956],
  ["M9", 334.996, 245.236],
  ["M9", 334.996, 250.516],
  ["M9", 340.276, 239.956],
  ["M9", 340.276, 245.236],
  ["M9", 340.276, 250.516],
  ["M9", 345.556, 239.956],
  ["M9", 345.556, 245.236],
  ["M9", 345.556, 250.516],
  ["M9", 334.996, 287.476],
  ["M9", 334.996, 292.756],
  ["M9", 334.996, 298.036],
  ["M9", 340.276, 287.476],
  ["M9", 340.276, 292.756],
  ["M9", 340.276, 298.036],
  ["M9", 345.556, 287.476],
  ["M9", 345.556, 292.756],
  ["M9", 345.556, 298.036],
  ["M9", 334.996, 340.276],
  ["M9", 334.996, 345.556],
  ["M9", 334.996, 350.836],
  ["M9", 340.276, 340.276],
  ["M9", 340.276, 345.556],
  ["M9", 340.276, 350.836],
  ["M9", 345.556, 340.276],
  ["M9", 345.556, 345.556],
  ["M9", 345.556, 350.836],
  ["M9", 334.996, 387.796],
  ["M9", 334.996, 393.076],
  ["M9", 334.996, 398.356],
  ["M9", 340.276, 387.796],
  ["M9", 340.276, 393.076],
  ["M9", 340.276, 398.356],
  ["M9", 345.556, 387.796],
  ["M9", 345.556, 393.076],
  ["M9", 345.556, 398.356],
  ["M9", 334.996, 440.596],
  ["M9", 334.996, 445.876],
  ["M9", 334.996, 451.156],
  ["M9", 340.276, 440.596],
  ["M9", 340.276, 445.876],
  ["M9", 340.276, 451.156],
  ["M9", 345.556, 440.596],
  ["M9", 345.556, 445.876],
  ["M9", 345.556, 451.156],
  ["M9", 382.516, 39.316],
  ["M9", 382.516, 44.596],
  ["M9", 382.516, 49.876],
  ["M9", 387.796, 39.316],
  ["M9", 387.796, 44.596],
  ["M9", 387.796, 49.876],
  ["M9", 393.076, 39.316],
  ["M9", 393.076, 44.596],
  ["M9", 393.076, 49.876],
  ["M9", 382.516, 86.836],
  ["M9", 382.516, 92.116],
  ["M9", 382.516, 97.396],
  ["M9", 387.796, 86.836],
  ["M9", 387.796, 92.116],
  ["M9", 387.796, 97.396],
  ["M9", 393.076, 86.836],
  ["M9", 393.076, 92.116],
  ["M9", 393.076, 97.396],
  ["M9", 382.516, 139.636],
  ["M9", 382.516, 144.916],
  ["M9", 382.516, 150.196],
  ["M9", 387.796, 139.636],
  ["M9", 387.796, 144.916],
  ["M9", 387.796, 150.196],
  ["M9", 393.076, 139.636],
  ["M9", 393.076, 144.916],
  ["M9", 393.076, 150.196],
  ["M9", 382.516, 187.156],
  ["M9", 382.516, 192.436],
  ["M9", 382.516, 197.716],
  ["M9", 387.796, 187.156],
  ["M9", 387.796, 192.436],
  ["M9", 387.796, 197.716],
  ["M9", 393.076, 187.156],
  ["M9", 393.076, 192.436],
  ["M9", 393.076, 197.716],
  ["M9", 382.516, 239.956],
  ["M9", 382.516, 245.236],
  ["M9", 382.516, 250.516],
  ["M9", 387.796, 239.956],
  ["M9", 387.796, 245.236],
  ["M9", 387.796, 250.516],
  ["M9", 393.076, 239.956],
  ["M9", 393.076, 245.236],
  ["M9", 393.076, 250.516],
  ["M9", 382.516, 287.476],
  ["M9", 382.516, 292.756],
  ["M9", 382.516, 298.036],
  ["M9", 387.796, 287.476],
  ["M9", 387.796, 292.756],
  ["M9", 387.796, 298.036],
  ["M9", 393.076, 287.476],
  ["M9", 393.076, 292.756],
  ["M9", 393.076, 298.036],
  ["M9", 382.516, 340.276],
  ["M9", 382.516, 345.556],
  ["M9", 382.516, 350.836],
  ["M9", 387.796, 340.276],
  ["M9", 387.796, 345.556],
  ["M9", 387.796, 350.836],
  ["M9", 393.076, 340.276],
  ["M9", 393.076, 345.556],
  ["M9", 393.076, 350.836],
  ["M9", 382.516, 387.796],
  ["M9", 382.516, 393.076],
  ["M9", 382.516, 398.356],
  ["M9", 387.796, 387.796],
  ["M9", 387.796, 393.076],
  ["M9", 387.796, 398.356],
  ["M9", 393.076, 387.796],
  ["M9", 393.076, 393.076],
  ["M9", 393.076, 398.356],
  ["M9", 382.516, 440.596],
  ["M9", 382.516, 445.876],
  ["M9", 382.516, 451.156],
  ["M9", 387.796, 440.596],
  ["M9", 387.796, 445.876],
  ["M9", 387.796, 451.156],
  ["M9", 393.076, 440.596],
  ["M9", 393.076, 445.876],
  ["M9", 393.076, 451.156],
  ["M9", 435.316, 39.316],
  ["M9", 435.316, 44.596],
  ["M9", 435.316, 49.876],
  ["M9", 440.596, 39.316],
  ["M9", 440.596, 44.596],
  ["M9", 440.596, 49.876],
  ["M9", 445.876, 39.316],
  ["M9", 445.876, 44.596],
  ["M9", 445.876, 49.876],
  ["M9", 435.316, 86.836],
  ["M9", 435.316, 92.116],
  ["M9", 435.316, 97.396],
  ["M9", 440.596, 86.836],
  ["M9", 440.596, 92.116],
  ["M9", 440.596, 97.396],
  ["M9", 445.876, 86.836],
  ["M9", 445.876, 92.116],
  ["M9", 445.876, 97.396],
  ["M9", 435.316, 139.636],
  ["M9", 435.316, 144.916],
  ["M9", 435.316, 150.196],
  ["M9", 440.596, 139.636],
  ["M9", 440.596, 144.916],
  ["M9", 440.596, 150.196],
  ["M9", 445.876, 139.636],
  ["M9", 445.876, 144.916],
  ["M9", 445.876, 150.196],
  ["M9", 435.316, 187.156],
  ["M9", 435.316, 192.436],
  ["M9", 435.316, 197.716],
  ["M9", 440.596, 187.156],
  ["M9", 440.596, 192.436],
  ["M9", 440.596, 197.716],
  ["M9", 445.876, 187.156],
  ["M9", 445.876, 192.436],
  ["M9", 445.876, 197.716],
  ["M9", 435.316, 239.956],
  ["M9", 435.316, 245.236],
  ["M9", 435.316, 250.516],
  ["M9", 440.596, 239.956],
  ["M9", 440.596, 245.236],
  ["M9", 440.596, 250.516],
  ["M9", 445.876, 239.956],
  ["M9", 445.876, 245.236],
  ["M9", 445.876, 250.516],
  ["M9", 435.316, 287.476],
  ["M9", 435.316, 292.756],
  ["M9", 435.316, 298.036],
  ["M9", 440.596, 287.476],
  ["M9", 440.596, 292.756],
  ["M9", 440.596, 298.036],
  ["M9", 445.876, 287.476],
  ["M9", 445.876, 292.756],
  ["M9", 445.876, 298.036],
  ["M9", 435.316, 340.276],
  ["M9", 435.316, 345.556],
  ["M9", 435.316, 350.836],
  ["M9", 440.596, 340.276],
  ["M9", 440.596, 345.556],
  ["M9", 440.596, 350.836],
  ["M9", 445.876, 340.276],
  ["M9", 445.876, 345.556],
  ["M9", 445.876, 350.836],
  ["M9", 435.316, 387.796],
  ["M9", 435.316, 393.076],
  ["M9", 435.316, 398.356],
  ["M9", 440.596, 387.796],
  ["M9", 440.596, 393.076],
  ["M9", 440.596, 398.356],
  ["M9", 445.876, 387.796],
  ["M9", 445.876, 393.076],
  ["M9", 445.876, 398.356],
  ["M9", 435.316, 440.596],
  ["M9", 435.316, 445.876],
  ["M9", 435.316, 451.156],
  ["M9", 440.596, 440.596],
  ["M9", 440.596, 445.876],
  ["M9", 440.596, 451.156],
  ["M9", 445.876, 440.596],
  ["M9", 445.876, 445.876],
  ["M9", 445.876, 451.156],
]
