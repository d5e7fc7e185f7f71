7f0ad4bc3d28a86391cc4f9a77652bd898bb61b3ba4ef3078e8529a3d2b8dbe8  final.odb
