# Written by scripts/gds_digests.py from build/slice/6_final.gds (release 1.2, release run of abc01f3); generated, do not edit
# Method: hierarchical, cells sorted by name: each cell's own shapes on a layer merged into polygons, zero-area shapes listed apart, texts by string, orientation and place, instance placements with arrays taken apart
# File: 59168068 bytes, SHA-256 293862efb629d359092ee2780000859ad5fd691216e99a50a294a1a5a15a230d (not checked)
dbu 0.00025
top emulator_slice
layer 1/0 13c4e485a87bc07d7b79e7507b02ff228efe3b2e3a4bfbea42d1458df617d67b polygons 142 texts 0
layer 1/251 e16e238d06787be6e51e75f0f0c149f174287b49076689fc42fae766b9287a9d polygons 0 texts 141
layer 2/0 4d5ea6b13f21bae96b20b5902b38ae6fe84716a6b9ddc913c8aefcdc2adc09c7 polygons 1420 texts 0
layer 3/251 bdc3ac14657fc548e344699565a19f6b32ee8f771b00f2d166043d35a53b3ce0 polygons 0 texts 141
layer 7/0 cf5513477faa6c36a18527c77993e5de90a9214778a0da5b4cc06ce8e51db47a polygons 1357 texts 0
layer 10/0 20217207757c894ae231586f640fb8927ed333f7eb86bdc736fc4af85151f6ac polygons 591 texts 0
layer 11/0 f33eb7027a6e4603104938b2c08fdb8b4fe7d6cbcc268ed9a730557dd2c18646 polygons 428 texts 17
layer 12/0 61931124ebc4bef1396032e2a2291f0026797709175fcf856dbe408658dd2131 polygons 142 texts 0
layer 13/0 d96dafac42d5982c73baf8a43852ddb05a3a3c80436ef26f8aa59dee4333a115 polygons 142 texts 0
layer 16/0 c1531cbdfbf399f8bb4b629bdfd5b2f32b5c0480ac01e241f9d3e7ca5051ad38 polygons 926 texts 0
layer 17/0 4b664dc7c51f09cf0c82074a5a38ae6d1555f8fb1a68bdbae04144de6181dd29 polygons 2027 texts 0
layer 18/0 569f06de1e123ecad2496a5177ac112ab80f9f09962cb282a7d58782e8ae9fc2 polygons 4299 texts 0
layer 19/0 79ac172fec04e838bfa2619e46e09976149d1d19b183fd5c2183004430e53776 polygons 2330 texts 0
layer 19/2 bac93f19ee33f7ad474d11827fda0b6ca58cbea58b99526a2a17c9dcbe47e42e polygons 0 texts 2
layer 19/251 3a9d732a0abce980e15036487dee43cefea955ab62ebdc4dc1d8330a82bf05e2 polygons 184 texts 752
layer 20/0 faeac48c7b6c7ec24aea7ee7001a4b5ad8436dc2775258f8f17dceea2d9b92c9 polygons 140738 texts 0
layer 20/2 bac93f19ee33f7ad474d11827fda0b6ca58cbea58b99526a2a17c9dcbe47e42e polygons 0 texts 2
layer 20/251 3329c141ce81c763bb91fc3d5700627860b4d5c1771468d8f42d6f74d945de3a polygons 184 texts 13
layer 21/0 4fb53a649b065afef935add1cb5d60b2421370da8e38aa9f4283f3f1b60b1f6b polygons 8450 texts 0
layer 25/0 c31131bfe876494b41514c16f5ebf94ddcf5d19048bd77b13bbe8cfa838885e4 polygons 4 texts 0
layer 30/0 a0a26d9c3cc44095fffa6cd0e5f6be50e8bdae2553a6f6d8c6a86bd04ee4280a polygons 108108 texts 0
layer 35/0 153ad36e8b4b08c4f54751e9e84e3c08add92be6ef7cbffaa19b33080b956218 polygons 3 texts 0
layer 40/0 7f6516904dc3c38d8d610a52fa3f6d424798762da8f2fce460165bf7068d7203 polygons 12940 texts 0
layer 45/0 b99ab593f42c09845f34f72da8189d213cb8a6bb318f4164c9084925aa5c8ba6 polygons 3 texts 0
layer 50/0 636a575cf22901d70e0a685cbac201e416a202831bb75a2304a6d5b034302966 polygons 2660 texts 0
layer 50/2 eaac72bd5edaadf8a2c6805c306c66a36e33f54fa50957e33ebc5e25e47103af polygons 0 texts 420
layer 50/251 7e0858ab6c77bd6f50da081f02f38d864621d33943d86182647d2e68d1809811 polygons 420 texts 0
layer 55/0 bb50630adaec543d5776deb4a2a614c1ecc4085c4ce42dbbd4e0d56b4915688d polygons 3 texts 0
layer 60/0 d753ee169bf7cbfad39e81b84866c3eb8af524c2b62695685c99bd8ae19e4648 polygons 252 texts 0
layer 60/2 bde5afb46e45949a5e1dccc7222019846eae25e1d6d4d23610b8e10babcfc785 polygons 0 texts 2
layer 60/251 c058e2c678d3a71550268e26339e9360073a422a0d6b46109bff70e13a9bd545 polygons 74 texts 0
layer 88/0 b6ed7adef5227054ea189edb6f3da4249638ff69558aaace5629bcd4b2a5d1b0 polygons 2067 texts 0
layer 97/0 b23c32f6b70c0f1a2b4c4d4eccf44c03eed1d7510c26d6c713a93f97ff7cbbfe polygons 37 texts 0
layer 98/0 af1c6cb30989e0060cd15223426a983c16199c286aefa6264a4853c3ab52d01d polygons 48 texts 0
layer 100/0 c3e440eabcefc6e61094d552da57f29c73275f5c35cd3daecda1c3201307fcf0 polygons 142 texts 0
layer 235/0 691146cd206a0075d16e5a4ce94844e965f81b0701467da13498216b81d35eea polygons 1 texts 0
instances 67b62ceded5ae63054afa62960aab8a43bd144086504fecfa327493aefbff0b2 cells 160 placements 673684
