c4e711c00c327a9f876ffe3bc4b1b210fc834437a0f8f456a7186d19517d5116  build/pxb_source/final/pxb_source.odb
179dddd4ccf2b9d28d3c3b5ee86c67d3daa36081c676b073a28a711a7e512c7d  build/pxb_source/final/pxb_source.def
22214a3e95ab76fef490d2566a2ba2eb0897e2f76c6d392e406a3bfc64587c19  build/pxb_source/final/pxb_source.gds
f203736e3a7db030915c7afaf47537824d200391a32463fc49b89deb59c082e0  build/merida_pxb/final/merida_pxb.odb
dd17e1fa6d23e123c9ca8c891363f99446deeeaed59347f6362b17c8de75d850  build/merida_pxb/final/merida_pxb.def
12e34dd556b16687909ddb9afbbece93f358f9799a09434182f6c6d8c2fddd3b  build/merida_pxb/final/merida_pxb.gds
