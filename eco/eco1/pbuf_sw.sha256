0a1c1471cebe0742a2a59890f0654c7808b9e8e9869ccbb592cace780f8d2839  build/layout/pbuf_sw/final.def
