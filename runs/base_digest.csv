# written by scripts/layout_digest from each signed-off base layout
layout,part,items,sha256
ame,outline,1777,f525a0912d942969347f38ca4e329c1ede65a27964df048158a025540bb19c6c
ame,cells,107294,5026a6b52de4ee275c5b9251563d51547eb3aef6990eb92cb686755c42cd1f34
ame,pins,760,8df3cd151c6d354df35b1931f3a947c50f4cfa0a484babd66ff4fb190e4838ef
ame,supply,2,42f9e3d34917c6ee634e1260c5912478f8d1ee532336b1832b5bae591ed529c1
ame,nets,42540,d476821d2851f5ab1727c93da6ffe0cc2906dbe72db14d8452ee3ed1deb7151a
ame,other,1172,c7e592ba2f2b52740f0955404a7c134774f3e806cb4ba60efcb0531260495bad
ame_1300,outline,1777,f525a0912d942969347f38ca4e329c1ede65a27964df048158a025540bb19c6c
ame_1300,cells,107374,b527822c4aad5e830acbe5b57626097f00f2e5ec2eb830901a01c3074a6b9187
ame_1300,pins,760,8df3cd151c6d354df35b1931f3a947c50f4cfa0a484babd66ff4fb190e4838ef
ame_1300,supply,2,42f9e3d34917c6ee634e1260c5912478f8d1ee532336b1832b5bae591ed529c1
ame_1300,nets,43117,c06a74247f687446f78467bfdcbdd07ffe77e011f111743d6076e9962be43338
ame_1300,other,1172,c7e592ba2f2b52740f0955404a7c134774f3e806cb4ba60efcb0531260495bad
ame_1500,outline,1777,f525a0912d942969347f38ca4e329c1ede65a27964df048158a025540bb19c6c
ame_1500,cells,112542,e923215cc0469f3fe9f390091f922c6ea9931971b51285b231ac41cb12e411d0
ame_1500,pins,760,8df3cd151c6d354df35b1931f3a947c50f4cfa0a484babd66ff4fb190e4838ef
ame_1500,supply,2,42f9e3d34917c6ee634e1260c5912478f8d1ee532336b1832b5bae591ed529c1
ame_1500,nets,47080,44b6cb0fffa73bca0a3b3bf64084d54bfc369ab575f9d837d8ae5ab46002028f
ame_1500,other,1172,c7e592ba2f2b52740f0955404a7c134774f3e806cb4ba60efcb0531260495bad
ame_compact,outline,1407,c5155e06282253242daced2f122030c07f47b817c82ca420fd50b1b2211ccdb6
ame_compact,cells,86801,984dcd6e25930f81f8d645158bdd721370e13060f9a39794564cbdaf77168b93
ame_compact,pins,760,0edeafb6c13fe7bc57a41007afe60643e27c1ec0b18c30d66cf48eaa5198bb05
ame_compact,supply,2,b6f9c4700a9dba8cbff871138fab005a1bd3828abd30a7837212663a94c4f43e
ame_compact,nets,43116,dab881d326c0eed611dd14a53f1d8371cf53ca827f74fbd2abe4c2db97562678
ame_compact,other,1057,ea3b9adba10b1fe5f0c29a990ca46926eb9e43dfd7cd255e5c4120f650d97eab
