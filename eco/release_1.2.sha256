# sha256 of the release 1.2 layouts (commit 3821528, run release-1.2), as make
# signoff must rebuild them; checked by make release-layouts
7f09777110c5031131eccb1e5d4f616c59606acf438ec103483e1fb2f3b29776  build/slice/final.def
a07064f4b93ef231b1f7e988220244d64246630919db0bd892e9604b429be697  build/slice/final.gds
6cf4b2745504e4099d427acedad7fcd90c37b9f1f9b00f711588541bcfb82d5c  build/top/final.def
2c236ed921ad5d361a321ac50abc6f01d8ed1244919ee5f0d623d2402d24c56d  build/top/final.gds
