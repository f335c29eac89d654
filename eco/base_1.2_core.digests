# Written by scripts/gds_digests.py from build/core/6_final.gds (release 1.2, release run of abc01f3); generated, do not edit
# Method: hierarchical, cells sorted by name: each cell's own shapes on a layer merged into polygons, zero-area shapes listed apart, texts by string, orientation and place, instance placements with arrays taken apart
# File: 198113088 bytes, SHA-256 ce4e41757eeca1885b1600a79863e3d03c14574e2763f00960bfd4f1dca80e27 (not checked)
dbu 0.00025
top emulator_core
layer 1/0 660286d32154453b5f8d75471820d6b856860a1a2a9fa6fca723fab38f31c636 polygons 179 texts 0
layer 1/251 4a16fd98a4f95f75c9179841600d716dedd3bffc022e4e20c534d10361d627c6 polygons 0 texts 319
layer 2/0 7c51e35d2e0c9be9d940274b1516d1d2b08d9c36c936d202255c0b4266139423 polygons 1790 texts 0
layer 3/251 840ebfa92df3909ad60b25db6e249a19a9d76eebc187abfcc65ca0885a5efa4b polygons 0 texts 319
layer 7/0 aa81c578a9e9496f46a384a5214de8941391482a9090af706dd3a84f90741f7a polygons 1805 texts 0
layer 10/0 068ad37501d0ca0871aa43b4da598584748691d93e8cf324930d9af16a1453d0 polygons 756 texts 0
layer 11/0 8d03042d614ff2a874a587b9e8bec0f48d2520bdabd3e8153fea176c7807e105 polygons 560 texts 34
layer 12/0 e31d674e8e1296ea2e6dddef1b726a6847ab641bf2dbefbf5bdb6289c412170d polygons 179 texts 0
layer 13/0 be0b793f95cbee7e7e84da7bab9bc9be47407e7cd8fd98635a31ffece530675b polygons 179 texts 0
layer 16/0 fd14fe081f8cdcf2c26b730426d78b1daab4c37e12fba8e6d62ec11fae86f6b9 polygons 1184 texts 0
layer 17/0 bc338668fa3d550a937cfd6d00359e2fcb8ac71260fc91caa4ac20365dfdc325 polygons 2727 texts 0
layer 18/0 537b5a336eded3fa50da16b68a14e5d53b0f42b5b36587bb9425d5538a505cac polygons 5727 texts 0
layer 19/0 1b3e25dcba8f544b3bf19524dc4bfbd352a5af730c08756ac1ff708358e76f27 polygons 5324 texts 0
layer 19/2 bac93f19ee33f7ad474d11827fda0b6ca58cbea58b99526a2a17c9dcbe47e42e polygons 0 texts 2
layer 19/251 8547fb15d177e5de1100eafd4d6915ced178b3468b49217859c16cc84e930f43 polygons 184 texts 1730
layer 20/0 3ad34050e3103788073608a507cda754df0c91ec1f86e88404fbb142b1c27fbc polygons 280983 texts 0
layer 20/2 bac93f19ee33f7ad474d11827fda0b6ca58cbea58b99526a2a17c9dcbe47e42e polygons 0 texts 2
layer 20/251 274206d536a4979d2eee21289fa50e3f2f64df188af9cec91069931f429dcc74 polygons 184 texts 28
layer 21/0 5d4ff82e93678d37ef2d4f41dfd47a246df86bcec870dad617d280553b69cd77 polygons 40981 texts 0
layer 25/0 c31131bfe876494b41514c16f5ebf94ddcf5d19048bd77b13bbe8cfa838885e4 polygons 4 texts 0
layer 30/0 00cb482b71230ea29c200a12bdb74e94dbc921a235eaee76e3c97eab53057748 polygons 252712 texts 0
layer 31/0 a06ec3bac4b915bb73ff3e46a5f986f56eb0f1793d1d1d0f28fa18075f8ce79e polygons 3 texts 0
layer 35/0 153ad36e8b4b08c4f54751e9e84e3c08add92be6ef7cbffaa19b33080b956218 polygons 3 texts 0
layer 40/0 f009ba33518e84dc308b2487cde31137edc50311d5f43be8c84e69b44f905ed4 polygons 47292 texts 0
layer 40/2 470e962f6ac8a779f3098174e160d55d6bfb180046e3eb051ef28fa96c61b857 polygons 0 texts 520
layer 40/251 e461bed3f87d4008d0c246f828fee6d443fe5625669c752baae94d581ea44ea3 polygons 520 texts 0
layer 45/0 b99ab593f42c09845f34f72da8189d213cb8a6bb318f4164c9084925aa5c8ba6 polygons 3 texts 0
layer 50/0 28dcbec9cc59e4dbe02b2974a4cdb4d9acb76f9ff19631aa1853ab0675ade751 polygons 15181 texts 0
layer 50/2 56568780cb8e6aac007e61d671f5fc4e49042efe24b64a3a71d3ec8c83b59914 polygons 0 texts 616
layer 50/251 cfa6382f3f326dfe81f72ce890967c427c9ef1720b5f9458a16e821344196008 polygons 616 texts 0
layer 55/0 bb50630adaec543d5776deb4a2a614c1ecc4085c4ce42dbbd4e0d56b4915688d polygons 3 texts 0
layer 60/0 792d3239187f32a4761f4281dc572b4b3195356c93359294380e3844d71957c9 polygons 5697 texts 0
layer 60/2 bde5afb46e45949a5e1dccc7222019846eae25e1d6d4d23610b8e10babcfc785 polygons 0 texts 2
layer 60/251 c058e2c678d3a71550268e26339e9360073a422a0d6b46109bff70e13a9bd545 polygons 74 texts 0
layer 65/0 40d16da67893678be0ace40874477a117cb03f03fddbc7844176be61663cb494 polygons 49 texts 0
layer 70/0 9b9e4b18a29054a632eb4ec0666c869091de2436cd3edf8ba3c5fa1262fb97a1 polygons 1051 texts 0
layer 75/0 77a99b8372b4ba57cb05f6d70fd2ebf58efedff8fd8526ebfe6db4c91e9489b2 polygons 147 texts 0
layer 80/0 9ab8571dab0eb011fef07d2ed78edac6983916a1b89734102cb7f6860f35ddb6 polygons 58 texts 0
layer 85/0 061e3efc25aeee5f00358284bb844b4526b04692bc25b2b80ef0c8115ec18049 polygons 196 texts 0
layer 88/0 9695c39ba054560578811aacbeae0c26b90e4811ab653e20ddd76328f4b0836a polygons 2779 texts 0
layer 90/0 dbb819a2688242524ebac64001bb86b10dd3c5fc03135e81e0d496d01732b834 polygons 93 texts 0
layer 90/2 5084e6e738d78ca2805fcee4aa0ba2c19ed441d79e4c13ed55d5b066c4c42b72 polygons 0 texts 2
layer 90/251 2f8610696d97f12061af5f825f6a6db7122b44097a48345ec47e603884e08fb0 polygons 92 texts 0
layer 97/0 0aeb7ff19b8ea9bbe40e4ba3fa77609092e8afe6cda3846643c00317ac984845 polygons 49 texts 0
layer 98/0 f85e47968bd8de1a7b8449e46b1702ee4fc1950299051bfa7dbeb545ab85739e polygons 63 texts 0
layer 100/0 83d6a2c164a48c156ade8cf1ee2852215bbd039314c150504f462388f7a437d5 polygons 179 texts 0
layer 235/0 f4820ad38596f1954643be40fda61f18714e01834120b1e779b8c0d06dc3275a polygons 2 texts 0
instances 27aa826889b20f5d1b710ef18e5dee5ab032a07c5b5ea3852dc3ac2a1f6b8cff cells 223 placements 2401868
