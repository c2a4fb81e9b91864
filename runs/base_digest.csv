# written by scripts/layout_digest from each signed-off base layout
layout,part,items,sha256
ame,outline,1777,f525a0912d942969347f38ca4e329c1ede65a27964df048158a025540bb19c6c
ame,cells,107098,0650645cda08b9d9fcb83eacaba2e74f11dcc41e69ae9dbefb95514bcdb4af1d
ame,pins,760,8df3cd151c6d354df35b1931f3a947c50f4cfa0a484babd66ff4fb190e4838ef
ame,supply,2,42f9e3d34917c6ee634e1260c5912478f8d1ee532336b1832b5bae591ed529c1
ame,nets,42199,65cf64fdb05e09b8cc89bb4e44963ecd27a824023998b742e4a11bd78c3861cd
ame,other,1172,c7e592ba2f2b52740f0955404a7c134774f3e806cb4ba60efcb0531260495bad
ame_1300,outline,1777,f525a0912d942969347f38ca4e329c1ede65a27964df048158a025540bb19c6c
ame_1300,cells,108300,1638206bf69766f05bfbd454d3c5531ef1f7a579d7bd92b587d4a9ff0f8b0516
ame_1300,pins,760,8df3cd151c6d354df35b1931f3a947c50f4cfa0a484babd66ff4fb190e4838ef
ame_1300,supply,2,42f9e3d34917c6ee634e1260c5912478f8d1ee532336b1832b5bae591ed529c1
ame_1300,nets,43615,5c861f67b1eecd22ef43436bf62d57cf7933c04b38fb9ef54eaa248d873be462
ame_1300,other,1172,c7e592ba2f2b52740f0955404a7c134774f3e806cb4ba60efcb0531260495bad
ame_1500,outline,1777,f525a0912d942969347f38ca4e329c1ede65a27964df048158a025540bb19c6c
ame_1500,cells,112364,807b348955764b540781ffdf7aa8a09a985942af53d06263740d958de56d78f8
ame_1500,pins,760,8df3cd151c6d354df35b1931f3a947c50f4cfa0a484babd66ff4fb190e4838ef
ame_1500,supply,2,42f9e3d34917c6ee634e1260c5912478f8d1ee532336b1832b5bae591ed529c1
ame_1500,nets,46789,7e9dce3c8984c676c35199494c977e025714283fe2570854c235284033ebe6f5
ame_1500,other,1172,c7e592ba2f2b52740f0955404a7c134774f3e806cb4ba60efcb0531260495bad
ame_compact,outline,1407,c5155e06282253242daced2f122030c07f47b817c82ca420fd50b1b2211ccdb6
ame_compact,cells,86461,4c3ec64a02067d2f29a8dbe8e68aaa572555dac59e5c5f8595fa5d50f1cb88e6
ame_compact,pins,760,0edeafb6c13fe7bc57a41007afe60643e27c1ec0b18c30d66cf48eaa5198bb05
ame_compact,supply,2,b6f9c4700a9dba8cbff871138fab005a1bd3828abd30a7837212663a94c4f43e
ame_compact,nets,42557,4e4a6847bc6d48ad59b7859ed34efacaf27c19120d806a0031ee0b5c22624053
ame_compact,other,1057,ea3b9adba10b1fe5f0c29a990ca46926eb9e43dfd7cd255e5c4120f650d97eab
