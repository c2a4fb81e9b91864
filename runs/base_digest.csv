# written by scripts/layout_digest from each signed-off base layout
layout,part,items,sha256
ame,outline,1777,f525a0912d942969347f38ca4e329c1ede65a27964df048158a025540bb19c6c
ame,cells,108273,9795806d34e13eaf775f612e103e7af8a9cc634a6e09be63839163b33b9e3d05
ame,pins,760,8df3cd151c6d354df35b1931f3a947c50f4cfa0a484babd66ff4fb190e4838ef
ame,supply,2,42f9e3d34917c6ee634e1260c5912478f8d1ee532336b1832b5bae591ed529c1
ame,nets,43263,fdab2da0401bd776aa214104c6edfe13318e06c856a63737aa1387cbd49aa841
ame,other,1172,c7e592ba2f2b52740f0955404a7c134774f3e806cb4ba60efcb0531260495bad
ame_1300,outline,1777,f525a0912d942969347f38ca4e329c1ede65a27964df048158a025540bb19c6c
ame_1300,cells,108733,6505d2741dd4fe2f13a2af4a97b0cd5dcc7bbb2ac7c52f7c8bd46e50a5e88d4a
ame_1300,pins,760,8df3cd151c6d354df35b1931f3a947c50f4cfa0a484babd66ff4fb190e4838ef
ame_1300,supply,2,42f9e3d34917c6ee634e1260c5912478f8d1ee532336b1832b5bae591ed529c1
ame_1300,nets,43485,758209a47d35a5c014615784f0fb111e3300d6075ff479dcb9a873a7af4e81c0
ame_1300,other,1172,c7e592ba2f2b52740f0955404a7c134774f3e806cb4ba60efcb0531260495bad
