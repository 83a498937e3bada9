# 1.2 GHz grade
