{
 "generated_by": "scripts/layer_digest.py",
 "database": "the spares database (build/spares/eco.odb)",
 "layers": {
  "M1": {
   "shapes": 301204,
   "digest": "5f6fb652235757e4f72dc4f61d581b72a15e5d56aff909185209d44427892dc0"
  },
  "M2": {
   "shapes": 1282777,
   "digest": "552e00ee4485e61a858b3243ea0ee8bc2af7df5cc4d86a8283200ac9e6d6b72c"
  },
  "M3": {
   "shapes": 1050536,
   "digest": "92ce64210b270e98cd06842aef4c9ad539de51990dd987f1cd8cd45d4c0c9538"
  },
  "M4": {
   "shapes": 237848,
   "digest": "b6fb6afba6be656e25ccf312ed074db44d21d65a95fbad582bcccf7c7fa20612"
  },
  "M5": {
   "shapes": 69492,
   "digest": "21884ee4fff8495679ed73485d4b383f554951639df26cd8a4c08e4d39f0ec1e"
  },
  "M6": {
   "shapes": 17094,
   "digest": "5a8a3827e52da38b98a25349aa51eea5c7557400949cc1c860365df415d67ee0"
  },
  "M7": {
   "shapes": 6534,
   "digest": "597183e9a9f10f594f62fa13b7f5b2b80752ba2b4cf8c3e16dc01028bb003cc9"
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
   "shapes": 298285,
   "digest": "0905401c489876f225ce670fbfca297baa9ea0d477e1dd8ef61c90330610f8ff"
  },
  "V2": {
   "shapes": 547135,
   "digest": "875b6ac094121e00b8faa3dddd18b4358a5d77bf17e7b12934c58359120a1d05"
  },
  "V3": {
   "shapes": 120793,
   "digest": "313ca9a013d07b0c6b2dbee26fc4311683216788a8871c3c170bb1789663f118"
  },
  "V4": {
   "shapes": 45023,
   "digest": "eb2eb00f827ed2db9ccc7b00ab5a4e14d862a7400b32ddf5724db01215bcc569"
  },
  "V5": {
   "shapes": 9641,
   "digest": "01360ebb8dc041f489727a15fdbcd7518bd891aea5950139a6406b0080cac7b4"
  },
  "V6": {
   "shapes": 3508,
   "digest": "6a1dc8b01b5617b08754e6201fa059c1084263a2c3bb9bdae7c6f5e2ef9793f5"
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
