# written by scripts/layout_digest from each signed-off base layout
layout,part,items,sha256
ame,outline,1777,f525a0912d942969347f38ca4e329c1ede65a27964df048158a025540bb19c6c
ame,cells,108344,a898fb42ba64ebbe161f861d6e8af58945f0b33098a3d078ecb6bdea12f381d5
ame,pins,760,8df3cd151c6d354df35b1931f3a947c50f4cfa0a484babd66ff4fb190e4838ef
ame,supply,2,42f9e3d34917c6ee634e1260c5912478f8d1ee532336b1832b5bae591ed529c1
ame,nets,43494,cf1bcdc47f71ef055b58a28ebe985f586d0f4f5491e9f76a4416389e7e9fe8c0
ame,other,1172,c7e592ba2f2b52740f0955404a7c134774f3e806cb4ba60efcb0531260495bad
ame_1300,outline,1777,f525a0912d942969347f38ca4e329c1ede65a27964df048158a025540bb19c6c
ame_1300,cells,109309,751864584a6953c94f4ac3c6c05501ff68d3e50a29cdd86f78674f6a8b65003d
ame_1300,pins,760,8df3cd151c6d354df35b1931f3a947c50f4cfa0a484babd66ff4fb190e4838ef
ame_1300,supply,2,42f9e3d34917c6ee634e1260c5912478f8d1ee532336b1832b5bae591ed529c1
ame_1300,nets,44289,dab0919d53d961c6a0f327471996bc5fcb5353ad2a5610e148a50226a20db491
ame_1300,other,1172,c7e592ba2f2b52740f0955404a7c134774f3e806cb4ba60efcb0531260495bad
ame_1500,outline,1777,f525a0912d942969347f38ca4e329c1ede65a27964df048158a025540bb19c6c
ame_1500,cells,112811,642b12b3cccebc5e1b747b047ed470e361137d8f88bf6fa570b8018f64e3a494
ame_1500,pins,760,8df3cd151c6d354df35b1931f3a947c50f4cfa0a484babd66ff4fb190e4838ef
ame_1500,supply,2,42f9e3d34917c6ee634e1260c5912478f8d1ee532336b1832b5bae591ed529c1
ame_1500,nets,47626,e214fa74f8ad5060823bbf2252824a6e162130975c2e9887ec0a925a534171bc
ame_1500,other,1172,c7e592ba2f2b52740f0955404a7c134774f3e806cb4ba60efcb0531260495bad
ame_compact,outline,1407,c5155e06282253242daced2f122030c07f47b817c82ca420fd50b1b2211ccdb6
ame_compact,cells,87251,c1712bca1483be27e98a0eb6709b2461bc8b9347d492207539e1f848bf3304ee
ame_compact,pins,760,0edeafb6c13fe7bc57a41007afe60643e27c1ec0b18c30d66cf48eaa5198bb05
ame_compact,supply,2,b6f9c4700a9dba8cbff871138fab005a1bd3828abd30a7837212663a94c4f43e
ame_compact,nets,43454,00b4a3f42d7ef7289f4e8ba13a9fa2f032814e14f7c6e464f6e4d719d56bce35
ame_compact,other,1057,ea3b9adba10b1fe5f0c29a990ca46926eb9e43dfd7cd255e5c4120f650d97eab
