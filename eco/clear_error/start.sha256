c75d4e281865b7dc4ed6b0af87041d5da8594272e78d3a2c0dae999787ec1c13  build/flow/6_final.def
a0a3a0984e9763f1555d09b5598303dcd27088f306ac9e26588ed1cb3d2bd6bd  build/flow/6_final.v
