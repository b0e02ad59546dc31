{
 "generated_by": "scripts/layer_digest.py",
 "database": "the spares database (build/spares/eco.odb)",
 "layers": {
  "M1": {
   "shapes": 303627,
   "digest": "0f65b3b76c1c3ffc611012651e11535166c4e05176ad62591f577da1fecca05c"
  },
  "M2": {
   "shapes": 1291835,
   "digest": "aa60b8606e3142a1d5130edecb4e50e67d732b24a20c0603f4e5512b0debd80e"
  },
  "M3": {
   "shapes": 1058005,
   "digest": "85e5025f5863c4f9ff8db861f9f2952635bc7a11945f2ffe77f281d45113828e"
  },
  "M4": {
   "shapes": 240891,
   "digest": "095828b91bac4a0c5bbcd7c5119677dcdfcb90b521d9d1ed8bc2e6d86473d5e4"
  },
  "M5": {
   "shapes": 71990,
   "digest": "8167f6b1c430f9280ce6a4e06fbb7bc642d95252edf4f214fc54333c26466308"
  },
  "M6": {
   "shapes": 18124,
   "digest": "9da301099db8b7cbe54aa7e37b86c2c69850b8c6726780b3b1b69d165c84c0ce"
  },
  "M7": {
   "shapes": 6740,
   "digest": "cc6a21fafadb52bef3b0dea1309bfdebabee28f30487077bbc983834540e8106"
  },
  "M8": {
   "shapes": 3685,
   "digest": "3f5c66f1cc93102b77b3c28b8149407c90dfea66431a53ff2233feb0504be293"
  },
  "M9": {
   "shapes": 1254,
   "digest": "3de1642ce4aad427684a22703f01c6ae3afe6f0057edce6d0eae856a7fdfec48"
  },
  "V1": {
   "shapes": 300708,
   "digest": "51257e312f68bd51ece2eef39fd123462da1360ec87ffb1db61d5d6af459bfeb"
  },
  "V2": {
   "shapes": 550901,
   "digest": "92c79229a938472e3b3c14c29b4b92eb5a5e19e22e293198b4c863af902364c2"
  },
  "V3": {
   "shapes": 121647,
   "digest": "3ae2cb60b5d4500a606f6340235154ff4c491feaed7357aa24e18f98b60f8e33"
  },
  "V4": {
   "shapes": 46054,
   "digest": "0c579eb880db1d5502c95e0b5cd1e6a9445e4afc4491888c395426dcc33619d3"
  },
  "V5": {
   "shapes": 10179,
   "digest": "ee13322b537a515cd32fb03642ad87bc431faf686c9d74bfd5de8bfd236d61e9"
  },
  "V6": {
   "shapes": 3647,
   "digest": "504940ffd81d60e72947e94b9bfd868917c1ac5691b425eb316d68094e2e0786"
  },
  "V7": {
   "shapes": 2420,
   "digest": "366fdf62b39188d81eed3706d51304ecff026ecf4b765b638b0803cfee0d7826"
  },
  "V8": {
   "shapes": 1210,
   "digest": "f54c71eee521bd7ba89da037119d9e5772efe0f6ae1c953dc29d7219657d9886"
  }
 }
}
