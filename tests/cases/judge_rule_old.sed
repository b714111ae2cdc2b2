# The judge-edge rule of release 1.4, with the lanes' product edge written as 5
s/PRODUCT_EDGE + (29 + 2 \* m) \/ lanes/5 + (29 + 2 * m) \/ lanes/g
